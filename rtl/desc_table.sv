// Descriptor table: 2,048 direct-mapped entries in eight single-port banks,
// one SEC-DED code word a row. An update is queued (edge 1), chosen
// round-robin and read (edge 2), selected and checked (edge 3), corrected and
// decided (edge 4), then answered and written (edge 5), taking the entry of
// any older update of the same entry still in flight instead of the macro's.
// Reset sweeps every row to invalid, and a flush sweeps every entry through
// the same pipeline.
module desc_table
  import fmc_pkg::*;
  import desc_ecc_pkg::COLUMN;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // slice requests and responses
  input  logic [3:0]                   req_valid,
  input  logic [3:0][TILE_W-1:0]       req_tile,
  input  logic [3:0][SLOT_W-1:0]       req_slot,
  input  logic [3:0][3:0]              req_planes,
  input  logic [3:0][1:0]              req_state,
  output logic [3:0]                   rsp_valid,
  output logic [3:0][SLOT_W-1:0]       rsp_slot,
  output logic [3:0][1:0]              rsp_status,
  output logic [3:0]                   rsp_credit,

  // configuration
  input  logic [26:0]                  base,
  input  logic                         base_valid,
  input  logic [DESC_CODE_W-1:0]       inject_mask,
  input  logic                         inject_armed,
  output logic                         inject_used,
  input  logic                         flush_start,
  output logic                         flush_busy,
  output logic                         ready,

  // write-back lines to the fabric merge
  output logic                         wb_valid,
  input  logic                         wb_ready,
  output logic [FAB_ADDR_W-1:0]        wb_addr,
  output logic [FAB_BE_W-1:0]          wb_be,
  output logic [FAB_DATA_W-1:0]        wb_data,

  // events for the status counters
  output logic                         ev_corrected,
  output logic                         ev_uncorrectable,
  output logic [2:0]                   ev_bank,
  output logic [7:0]                   ev_row,
  output logic                         ev_writeback
);

  localparam int REQ_W = TILE_W + SLOT_W + 4 + 2;
  localparam int SOURCES = 5;
  localparam int SWEEP = 4;

  // ------------------------------------------------------------ wake-up sweep

  logic       init_sweep;
  logic [7:0] init_row;
  logic [2:0] init_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_sweep <= 1'b1;
      init_row <= 8'd0;
      init_credits <= 3'd0;
      ready <= 1'b0;
    end else if (init_sweep) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_sweep <= 1'b0;
      end
    end else if (!ready) begin
      init_credits <= init_credits + 3'd1;
      if (init_credits == 3'd3) begin
        ready <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------- edge 1: queues

  logic [3:0]                head_valid;
  logic [3:0][REQ_W-1:0]     head;
  logic [3:0][TILE_W-1:0]    head_tile;
  logic [3:0][SLOT_W-1:0]    head_slot;
  logic [3:0][3:0]           head_planes;
  logic [3:0][1:0]           head_state;
  logic [SOURCES-1:0]        grant;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    desc_queue #(
      .WIDTH (REQ_W)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (req_valid[s]),
      .push_data  ({req_tile[s], req_slot[s], req_planes[s], req_state[s]}),
      .pop        (grant[s]),
      .head_valid (head_valid[s]),
      .head_data  (head[s]),
      .level      ()
    );

    assign head_tile[s] = head[s][REQ_W-1 -: TILE_W];
    assign head_slot[s] = head[s][6 +: SLOT_W];
    assign head_planes[s] = head[s][5:2];
    assign head_state[s] = head[s][1:0];
  end

  // ------------------------------------------------------------ flush sweep

  logic        flushing;
  logic        sweep_pending;
  logic [10:0] sweep_index;
  logic        pipe_empty;
  logic        writeback_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_index <= 11'd0;
    end else begin
      if (flush_start && ready && !flushing) begin
        flushing <= 1'b1;
        sweep_pending <= 1'b1;
        sweep_index <= 11'd0;
      end else if (grant[SWEEP]) begin
        sweep_index <= sweep_index + 11'd1;
        if (sweep_index == 11'd2047) begin
          sweep_pending <= 1'b0;
        end
      end else if (flushing && !sweep_pending && pipe_empty && writeback_empty) begin
        flushing <= 1'b0;
      end
    end
  end

  assign flush_busy = flushing || !ready;

  // ------------------------------------------------------- pipeline registers

  // edge 2
  logic              s2_valid;
  logic              s2_update;
  logic [1:0]        s2_slice;
  logic [TILE_W-1:0] s2_tile;
  logic [SLOT_W-1:0] s2_slot;
  logic [3:0]        s2_planes;
  logic [1:0]        s2_state;

  // edge 3
  logic              s3_valid;
  logic              s3_update;
  logic [1:0]        s3_slice;
  logic [TILE_W-1:0] s3_tile;
  logic [SLOT_W-1:0] s3_slot;
  logic [3:0]        s3_planes;
  logic [1:0]        s3_state;
  logic [31:0]       s3_entry;
  logic [6:0]        s3_check;
  logic [6:0]        s3_syndrome;

  // edge 4
  logic                   s4_valid;
  logic                   s4_update;
  logic [1:0]             s4_slice;
  logic [TILE_W-1:0]      s4_tile;
  logic [SLOT_W-1:0]      s4_slot;
  logic [3:0]             s4_planes;
  logic [1:0]             s4_state;
  logic [1:0]             s4_status;
  logic                   s4_write;
  logic [DESC_CODE_W-1:0] s4_code;
  logic                   s4_victim;
  logic [12:0]            s4_victim_tag;
  logic [3:0]             s4_victim_planes;
  logic [1:0]             s4_victim_state;
  logic                   s4_corrected;
  logic                   s4_uncorrectable;

  // ------------------------------------------------- edge 2: choice and read

  logic       update_in_flight;
  logic       sweep_in_flight;
  logic [2:0] in_flight;
  logic [2:0] victims_queued;
  logic       room;
  logic       open;

  assign update_in_flight = (s2_valid && s2_update) || (s3_valid && s3_update) || (s4_valid && s4_update);
  assign sweep_in_flight = (s2_valid && !s2_update) || (s3_valid && !s3_update) || (s4_valid && !s4_update);
  assign in_flight = 3'(s2_valid) + 3'(s3_valid) + 3'(s4_valid);

  // Nothing after edge 2 can wait, so a request is chosen only while every
  // operation in flight still has a place in the victim queue.
  assign room = (victims_queued + in_flight) < 3'd5;
  assign open = ready && base_valid && room;

  // Updates and sweep operations never share the pipeline. A sweep writes an
  // entry that depends on what it read, which the bypass cannot supply.
  logic [SOURCES-1:0] eligible;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      eligible[s] = head_valid[s]
                 && !(s4_write && (s4_tile[2:0] == head_tile[s][2:0]))
                 && !sweep_in_flight;
    end
    eligible[SWEEP] = sweep_pending
                   && !(s4_write && (s4_tile[2:0] == sweep_index[2:0]))
                   && !update_in_flight;
  end

  // round-robin from the source after the last grant
  logic [SOURCES-1:0] last_grant;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] pool;

  assign after_last = eligible & ~((last_grant << 1) - SOURCES'(1));
  assign pool = (after_last != '0) ? after_last : eligible;
  assign grant = open ? (pool & (~pool + SOURCES'(1))) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SOURCES'(1) << (SOURCES - 1);
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  // chosen request
  logic              chosen_valid;
  logic              chosen_update;
  logic [1:0]        chosen_slice;
  logic [TILE_W-1:0] chosen_tile;
  logic [SLOT_W-1:0] chosen_slot;
  logic [3:0]        chosen_planes;
  logic [1:0]        chosen_state;

  always_comb begin
    chosen_slice = 2'd0;
    chosen_tile = '0;
    chosen_slot = '0;
    chosen_planes = '0;
    chosen_state = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        chosen_slice = chosen_slice | 2'(s);
        chosen_tile = chosen_tile | head_tile[s];
        chosen_slot = chosen_slot | head_slot[s];
        chosen_planes = chosen_planes | head_planes[s];
        chosen_state = chosen_state | head_state[s];
      end
    end
    if (grant[SWEEP]) begin
      chosen_tile = chosen_tile | {13'd0, sweep_index};
    end
  end

  assign chosen_valid = |grant;
  assign chosen_update = |grant[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      s2_update <= chosen_update;
      s2_slice <= chosen_slice;
      s2_tile <= chosen_tile;
      s2_slot <= chosen_slot;
      s2_planes <= chosen_planes;
      s2_state <= chosen_state;
    end
  end

  // banks
  // The write of edge 5 and the read of edge 2 never meet in one bank,
  // because the choice skips the bank that is being written.
  logic [7:0][63:0] bank_rdata;
  logic [63:0]      bank_wdata;

  assign bank_wdata = init_sweep ? 64'd0 : {25'd0, s4_code};

  for (genvar b = 0; b < DESC_BANKS; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic       bank_ce;
    logic       bank_we;
    logic [7:0] bank_addr;

    assign write_here = s4_write && (s4_tile[2:0] == 3'(b));
    assign read_here = chosen_valid && (chosen_tile[2:0] == 3'(b));
    assign bank_ce = init_sweep || write_here || read_here;
    assign bank_we = init_sweep || write_here;
    assign bank_addr = init_sweep ? init_row : (write_here ? s4_tile[10:3] : chosen_tile[10:3]);

    fmc_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // ----------------------------------------- edge 3: bank select and syndrome

  logic [DESC_CODE_W-1:0] read_code;
  logic [6:0]             read_syndrome;

  assign read_code = bank_rdata[s2_tile[2:0]][DESC_CODE_W-1:0];

  desc_ecc_syndrome u_syndrome (
    .code     (read_code),
    .syndrome (read_syndrome)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  // same-entry bypass
  // The older updates that were in edges 3 and 4 when this request was
  // chosen are now one stage further on, so the compare runs here, beside
  // the macro read, against S3 and S4. The one that was in edge 5 wrote a
  // bank that the choice skipped, so it can never match.
  logic        match3;
  logic        match4;
  logic        forward;
  logic [31:0] forward_entry;

  assign match3 = s3_valid && s3_update && (s3_tile[10:0] == s2_tile[10:0]);
  assign match4 = s4_valid && s4_update && (s4_tile[10:0] == s2_tile[10:0]);
  assign forward = s2_update && (match3 || match4);

  always_comb begin
    if (match3) begin
      forward_entry = {11'd0, s3_state, s3_planes, 1'b1, 1'b1, s3_tile[23:11]};
    end else begin
      forward_entry = {11'd0, s4_state, s4_planes, 1'b1, 1'b1, s4_tile[23:11]};
    end
  end

  // A forwarded entry replaces the macro data, and its zero syndrome keeps
  // the macro's errors out of the response and the counters.
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_update <= s2_update;
      s3_slice <= s2_slice;
      s3_tile <= s2_tile;
      s3_slot <= s2_slot;
      s3_planes <= s2_planes;
      s3_state <= s2_state;
      if (forward) begin
        s3_entry <= forward_entry;
        s3_check <= 7'd0;
        s3_syndrome <= 7'd0;
      end else begin
        s3_entry <= read_code[31:0];
        s3_check <= read_code[38:32];
        s3_syndrome <= read_syndrome;
      end
    end
  end

  // ------------------------------------------------ edge 4: correct and decide

  logic [31:0] old_entry;
  logic [6:0]  old_check;
  logic        single_error;
  logic        double_error;

  desc_ecc_correct u_correct (
    .data          (s3_entry),
    .check         (s3_check),
    .syndrome      (s3_syndrome),
    .corrected     (old_entry),
    .corrected_check (old_check),
    .single        (single_error),
    .uncorrectable (double_error)
  );

  logic        old_valid;
  logic        old_dirty;
  logic [12:0] old_tag;
  logic        hit;
  logic        victim;
  logic [1:0]  status;
  logic        write;
  logic        inject;
  logic        inject_taken;
  logic [DESC_CODE_W-1:0] write_code;

  assign old_tag = old_entry[12:0];
  assign old_valid = old_entry[13] && !double_error;
  assign old_dirty = old_entry[14];
  assign hit = old_valid && (old_tag == s3_tile[23:11]);
  assign victim = old_valid && old_dirty && !(s3_update && hit);

  always_comb begin
    if (double_error) begin
      status = RSP_UNCORRECTABLE;
    end else if (single_error) begin
      status = RSP_CORRECTED;
    end else if (hit) begin
      status = RSP_HIT;
    end else begin
      status = RSP_MISS;
    end
  end

  // An update writes its own entry. A sweep cleans a dirty entry, rewrites a
  // corrected one and clears an uncorrectable one. The sweep's check bits
  // come from the corrected ones with the dirty bit's column taken out, which
  // keeps a second encoder off the correction path.
  logic [DESC_CODE_W-1:0] update_code;
  logic [DESC_CODE_W-1:0] sweep_code;

  desc_ecc_encode u_encode (
    .data ({11'd0, s3_state, s3_planes, 1'b1, 1'b1, s3_tile[23:11]}),
    .code (update_code)
  );

  always_comb begin
    if (double_error) begin
      sweep_code = '0;
    end else if (old_entry[14]) begin
      sweep_code = {old_check ^ COLUMN[14], old_entry[31:15], 1'b0, old_entry[13:0]};
    end else begin
      sweep_code = {old_check, old_entry};
    end
  end

  assign write = s3_update || double_error || single_error || (old_valid && old_dirty);
  assign write_code = s3_update ? update_code : sweep_code;

  // The flip mask goes onto one entry write only, even though the arm takes
  // a cycle to fall after inject_used.
  assign inject = s3_valid && write && inject_armed && !inject_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
      inject_taken <= 1'b0;
      inject_used <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_write <= s3_valid && write;
      inject_used <= inject;
      if (inject) begin
        inject_taken <= 1'b1;
      end else if (!inject_armed) begin
        inject_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_update <= s3_update;
      s4_slice <= s3_slice;
      s4_tile <= s3_tile;
      s4_slot <= s3_slot;
      s4_planes <= s3_planes;
      s4_state <= s3_state;
      s4_status <= status;
      s4_code <= inject ? (write_code ^ inject_mask) : write_code;
      s4_victim <= victim;
      s4_victim_tag <= old_tag;
      s4_victim_planes <= old_entry[18:15];
      s4_victim_state <= old_entry[20:19];
      s4_corrected <= single_error;
      s4_uncorrectable <= double_error;
    end
  end

  // -------------------------------------------- edge 5: respond and write back

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      rsp_valid[s] = s4_valid && s4_update && (s4_slice == 2'(s));
      rsp_slot[s] = s4_slot;
      rsp_status[s] = s4_status;
      rsp_credit[s] = rsp_valid[s] || (!init_sweep && !ready);
    end
  end

  assign ev_corrected = s4_valid && s4_corrected;
  assign ev_uncorrectable = s4_valid && s4_uncorrectable;
  assign ev_bank = s4_tile[2:0];
  assign ev_row = s4_tile[10:3];
  assign ev_writeback = s4_valid && s4_victim;

  assign pipe_empty = !s2_valid && !s3_valid && !s4_valid;

  desc_writeback u_writeback (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (ev_writeback),
    .push_tile   ({s4_victim_tag, s4_tile[10:0]}),
    .push_planes (s4_victim_planes),
    .push_state  (s4_victim_state),
    .queued      (victims_queued),
    .base        (base),
    .base_valid  (base_valid),
    .drain       (flushing && !sweep_pending && pipe_empty),
    .empty       (writeback_empty),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_addr     (wb_addr),
    .wb_be       (wb_be),
    .wb_data     (wb_data)
  );

endmodule
