// Write-out of closed tiles, in close order. For each close we send the mask,
// renumbered, and then every live plane in plane order as sectors 0 to L. Written
// sectors are read from the store, unwritten ones are sent as fill without a
// read. Fetches run up to two sectors ahead of the egress port, and the
// descriptor update follows the last sector once a credit is free.
module slice_egress
  import fmc_pkg::*;
#(
  parameter int SLOTS = 28
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // closes from the merge
  input  logic                close_valid,
  input  logic [SLOT_W-1:0]   close_slot,
  input  logic [1:0]          close_state,

  // slot view
  output logic [SLOT_W-1:0]   view_slot,
  input  logic [TILE_W-1:0]   view_tile,
  input  logic [SECTORS-1:0]  view_written,
  input  logic [PLANES-1:0]   view_live,

  // renumber
  output logic                renumber_load,
  output logic [PLANES-1:0]   renumber_live,
  input  logic [3:0]          renumber_planes,
  output logic [DATA_W-1:0]   renumber_in,
  input  logic [DATA_W-1:0]   renumber_out,

  // store reads
  output logic                read_req,
  input  logic                read_grant,
  output logic [SLOT_W-1:0]   read_slot,
  output logic [SECTOR_W-1:0] read_sector,
  output logic [7:0]          read_row,
  input  logic [DATA_W-1:0]   read_data,

  // egress port
  output logic                egr_valid,
  input  logic                egr_ready,
  output logic [TILE_W-1:0]   egr_tile,
  output logic [3:0]          egr_sector,
  output logic                egr_last,
  output logic [DATA_W-1:0]   egr_data,

  // descriptor updates
  output logic                desc_req_valid,
  output logic [TILE_W-1:0]   desc_req_tile,
  output logic [SLOT_W-1:0]   desc_req_slot,
  output logic [3:0]          desc_req_planes,
  output logic [1:0]          desc_req_state,
  input  logic                desc_rsp_valid,
  input  logic [SLOT_W-1:0]   desc_rsp_slot,
  input  logic                desc_rsp_credit,

  // slot release and status
  output logic                free_valid,
  output logic [SLOT_W-1:0]   free_slot,
  output logic                updates_outstanding,
  output logic                sts_close
);

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [TILE_W-1:0] tile;
    logic [3:0]        sector;
    logic              last;
    logic [SLOT_W-1:0] slot;
    logic [3:0]        planes;
    logic [1:0]        state;
  } sector_t;

  // close queue
  logic [SLOT_W-1:0] queue_slot [SLOTS];
  logic [1:0]        queue_state [SLOTS];
  logic [SLOT_W-1:0] queue_head;
  logic [SLOT_W-1:0] queue_tail;
  logic [SLOT_W-1:0] queue_count;
  logic              queue_pop;

  logic              next_valid;
  logic [SLOT_W-1:0] next_slot;
  logic [1:0]        next_state;

  // close being written out
  logic              setup;
  logic [PLANES-1:0] setup_live;
  logic              context_clk;
  logic [SLOT_W-1:0] context_slot;
  logic [1:0]        context_state;
  logic [TILE_W-1:0] context_tile;
  logic [PLANES-1:0] context_written;
  logic [7:0]        context_row;

  // next fetch
  logic                cur_valid;
  logic                cur_read;
  logic                cur_mask;
  logic                cur_last;
  logic [SECTOR_W-1:0] cur_sector;
  logic [3:0]          cur_out;
  logic [7:0]          cur_row;
  logic [PLANES-1:0]   remaining;
  logic [PLANES-1:0]   pick;
  logic [2:0]          pick_plane;
  logic                room;
  logic                fetch;

  // data return
  logic                ret_valid;
  logic                ret_read;
  logic                ret_mask;
  logic                ret_last;
  logic [3:0]          ret_out;
  logic [DATA_W-1:0]   ret_raw;
  sector_t             ret_sector;

  // output buffer
  logic                out_valid;
  logic                spare_valid;
  logic                accept;
  logic                out_load;
  logic                spare_load;
  logic                out_clk;
  logic                spare_clk;
  sector_t             out_sector;
  sector_t             spare_sector;

  // descriptor update
  logic                pend_valid;
  logic                pend_clk;
  logic                send;
  logic [2:0]          credits;
  logic [2:0]          outstanding;
  logic                rsp_valid;
  logic [SLOT_W-1:0]   rsp_slot;
  logic                rsp_credit;

  // close queue, one entry per closing slot at most
  assign queue_pop = queue_count != '0 && (!next_valid || setup);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (close_valid) begin
        queue_tail <= (queue_tail == SLOT_W'(SLOTS - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == SLOT_W'(SLOTS - 1)) ? '0 : queue_head + 1'b1;
      end
      if (close_valid && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !close_valid) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (close_valid && queue_tail == SLOT_W'(i)) begin
        queue_slot[i] <= close_slot;
        queue_state[i] <= close_state;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (queue_pop) begin
      next_valid <= 1'b1;
    end else if (setup) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (queue_pop && queue_head == SLOT_W'(i)) begin
        next_slot <= queue_slot[i];
        next_state <= queue_state[i];
      end
    end
  end

  // set-up of the next close, once the previous one has no fetch left in flight
  assign setup = next_valid && !cur_valid && !ret_valid;
  assign view_slot = next_slot;
  assign setup_live = view_written[0] ? view_live : '0;
  assign renumber_load = setup;
  assign renumber_live = setup_live;

  fmc_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (setup),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_slot <= next_slot;
    context_state <= next_state;
    context_tile <= view_tile;
    context_written <= view_written[SECTORS-1:1];
    context_row <= 8'(next_slot) * 8'd9;
  end

  // fetch sequence: the mask, then each live plane
  always_comb begin
    pick = '0;
    pick_plane = '0;
    for (int plane = PLANES - 1; plane >= 0; plane--) begin
      if (remaining[plane]) begin
        pick = '0;
        pick[plane] = 1'b1;
        pick_plane = 3'(plane);
      end
    end
  end

  assign room = 2'(out_valid) + 2'(spare_valid) + 2'(ret_valid) <= 2'd1;
  assign read_req = cur_valid && cur_read && room;
  assign read_slot = context_slot;
  assign read_sector = cur_sector;
  assign read_row = cur_row;
  assign fetch = cur_valid && room && (!cur_read || read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
    end else if (setup) begin
      cur_valid <= 1'b1;
    end else if (fetch && cur_last) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      cur_read <= view_written[0];
      cur_mask <= 1'b1;
      cur_last <= setup_live == '0;
      cur_sector <= '0;
      cur_out <= '0;
      cur_row <= 8'(next_slot) * 8'd9;
      remaining <= setup_live;
    end else if (fetch) begin
      cur_read <= |(pick & context_written);
      cur_mask <= 1'b0;
      cur_last <= (remaining & ~pick) == '0;
      cur_sector <= SECTOR_W'(pick_plane) + 1'b1;
      cur_out <= cur_out + 1'b1;
      cur_row <= context_row + 8'(pick_plane) + 8'd1;
      remaining <= remaining & ~pick;
    end
  end

  // data return, one cycle after the fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      ret_read <= cur_read;
      ret_mask <= cur_mask;
      ret_last <= cur_last;
      ret_out <= cur_out;
    end
  end

  // unwritten sectors: pointer 15 in the mask, zero in planes
  assign ret_raw = ret_read ? read_data : (ret_mask ? '1 : '0);
  assign renumber_in = ret_raw;
  assign ret_sector.data = ret_mask ? renumber_out : ret_raw;
  assign ret_sector.tile = context_tile;
  assign ret_sector.sector = ret_out;
  assign ret_sector.last = ret_last;
  assign ret_sector.slot = context_slot;
  assign ret_sector.planes = renumber_planes;
  assign ret_sector.state = context_state;

  // output buffer
  assign accept = egr_valid && egr_ready;
  assign out_load = (accept && spare_valid) || (ret_valid && (!out_valid || accept));
  assign spare_load = ret_valid && out_valid && !(accept && !spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !accept);
      spare_valid <= spare_load || (spare_valid && !accept);
    end
  end

  fmc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_sector <= spare_valid ? spare_sector : ret_sector;
  end

  fmc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_sector <= ret_sector;
  end

  // The last sector of a close waits while the previous update still waits for
  // a credit, so at most one update is ever pending.
  assign egr_valid = out_valid && !(out_sector.last && pend_valid);
  assign egr_tile = out_sector.tile;
  assign egr_sector = out_sector.sector;
  assign egr_last = out_sector.last;
  assign egr_data = out_sector.data;

  // descriptor update
  assign send = pend_valid && credits != '0 && outstanding != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      desc_req_valid <= 1'b0;
      credits <= '0;
      outstanding <= '0;
      rsp_valid <= 1'b0;
      rsp_credit <= 1'b0;
    end else begin
      if (accept && out_sector.last) begin
        pend_valid <= 1'b1;
      end else if (send) begin
        pend_valid <= 1'b0;
      end
      desc_req_valid <= send;
      credits <= credits + 3'(rsp_credit) - 3'(send);
      outstanding <= outstanding + 3'(send) - 3'(rsp_valid);
      rsp_valid <= desc_rsp_valid;
      rsp_credit <= desc_rsp_credit;
    end
  end

  always_ff @(posedge clk) begin
    rsp_slot <= desc_rsp_slot;
  end

  fmc_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (accept && out_sector.last),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    desc_req_tile <= out_sector.tile;
    desc_req_slot <= out_sector.slot;
    desc_req_planes <= out_sector.planes;
    desc_req_state <= out_sector.state;
  end

  assign free_valid = rsp_valid;
  assign free_slot = rsp_slot;
  assign updates_outstanding = outstanding != '0;
  assign sts_close = desc_req_valid;

  property queue_never_full;
    @(posedge clk) disable iff (!rst_n) close_valid |-> queue_count != SLOT_W'(SLOTS) || queue_pop;
  endproperty
  assert property (queue_never_full);

endmodule
