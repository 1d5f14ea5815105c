// Eviction port of one slice. Writes land in a two-entry skid buffer behind a
// registered ready, and the head is looked up among the open slots, dropped,
// given a free slot, or left waiting for one. The slot table changes at the end
// of the lookup cycle, so the next write already sees its tile open. Closes of
// every kind leave here in order with the writes, as operations of the merge.
// A flush writes out every open tile and leaves it open, so the tile's own
// close later writes it whole.
module slice_ingress
  import fmc_pkg::*;
#(
  parameter int SLOTS = 28
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // eviction port
  input  logic                evict_valid,
  output logic                evict_ready,
  input  logic [TILE_W-1:0]   evict_tile,
  input  logic [SECTOR_W-1:0] evict_sector,
  input  logic                evict_last,
  input  logic [BE_W-1:0]     evict_be,
  input  logic [DATA_W-1:0]   evict_data,

  // operations to the merge
  output logic                op_valid,
  input  logic                op_accept,
  output logic                op_write,
  output logic [SLOT_W-1:0]   op_slot,
  output logic [SECTOR_W-1:0] op_sector,
  output logic                op_first,
  output logic                op_close,
  output logic [1:0]          op_state,
  output logic [BE_W-1:0]     op_be,
  output logic [DATA_W-1:0]   op_data,

  // slot release and slot view for egress
  input  logic                free_valid,
  input  logic [SLOT_W-1:0]   free_slot,
  input  logic [SLOT_W-1:0]   view_slot,
  output logic [TILE_W-1:0]   view_tile,
  output logic [SECTORS-1:0]  view_written,

  // configuration and status
  input  logic                cfg_enable,
  input  logic                cfg_flush,
  input  logic                updates_outstanding,
  output logic                sts_idle,
  output logic                sts_drop,
  output logic                sts_force
);

  typedef struct packed {
    logic [TILE_W-1:0]   tile;
    logic [SECTOR_W-1:0] sector;
    logic                last;
    logic [BE_W-1:0]     be;
    logic [DATA_W-1:0]   data;
  } evict_t;

  // skid buffer
  logic             ready_q;
  logic             take;
  logic             pop;
  logic             head_valid;
  logic             spare_valid;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;
  evict_t           port_write;
  evict_t           head;
  evict_t           spare;

  // slot table
  logic [SLOTS-1:0]    slot_busy;
  logic [SLOTS-1:0]    slot_open;
  logic [TILE_W-1:0]   slot_tile [SLOTS];
  logic [SECTORS-1:0]  slot_written [SLOTS];
  logic [SLOT_W-1:0]   slot_rank [SLOTS];
  logic [SLOT_W-1:0]   open_count;

  // lookup
  logic [SLOTS-1:0]    match;
  logic [SLOTS-1:0]    seen;
  logic [SLOTS-1:0]    first_free;
  logic [SLOTS-1:0]    oldest;
  logic [SLOTS-1:0]    target;
  logic [SECTORS-1:0]  sector_bit;
  logic                hit;
  logic                sector_ok;
  logic                be_any;
  logic                any_free;
  logic                all_open;
  logic                head_op;
  logic                head_drop;
  logic                force_op;
  logic                flush_op;
  logic                issue;
  logic                opening;
  logic                closing;
  logic                stays_open;

  // flush write-outs
  logic [SLOT_W-1:0]   flush_index;
  logic [SLOTS-1:0]    flush_target;
  logic [SLOT_W-1:0]   flush_pending;
  logic                flush_step;
  logic                flush_done;
  logic                flush_issue;
  logic                flush_answer;
  logic                freeing;

  // rank update one cycle behind a close
  logic                rank_drop;
  logic [SLOTS-1:0]    rank_drop_slot;
  logic [SLOT_W-1:0]   closed_rank;

  // skid buffer
  assign evict_ready = ready_q && rst_n;
  assign take = evict_valid && evict_ready;
  assign head_load = (pop && spare_valid) || (take && (!head_valid || pop));
  assign spare_load = take && head_valid && !pop;

  assign port_write.tile = evict_tile;
  assign port_write.sector = evict_sector;
  assign port_write.last = evict_last;
  assign port_write.be = evict_be;
  assign port_write.data = evict_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      spare_valid <= spare_load || (spare_valid && !pop);
      ready_q <= !(spare_load || (spare_valid && !pop)) && cfg_enable && !cfg_flush;
    end
  end

  fmc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : port_write;
  end

  fmc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare <= port_write;
  end

  // lookup of the head
  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      sector_bit[s] = head.sector == SECTOR_W'(s);
    end
    for (int i = 0; i < SLOTS; i++) begin
      match[i] = slot_open[i] && slot_tile[i] == head.tile;
      seen[i] = match[i] && |(slot_written[i] & sector_bit);
      oldest[i] = slot_open[i] && slot_rank[i] == '0;
    end
  end

  always_comb begin
    first_free = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        first_free = '0;
        first_free[i] = 1'b1;
      end
    end
  end

  assign hit = |match;
  assign sector_ok = head.sector < SECTOR_W'(SECTORS);
  assign be_any = |head.be;
  assign any_free = !(&slot_busy);
  assign all_open = &slot_open;

  // Drop rules first, then a write or a close of an open tile. A new tile with
  // every slot open forces the oldest open tile closed and keeps waiting.
  // Write-outs run with the ports held, but a ring reset can open them early,
  // so writes to open tiles and forced closes wait while one is unanswered.
  assign head_drop = head_valid && (!sector_ok || (!be_any && !(head.last && hit)));
  assign head_op = head_valid && sector_ok && (be_any ? (hit || any_free) : (head.last && hit))
                && !(hit && flush_pending != '0);
  assign force_op = head_valid && sector_ok && be_any && !hit && !any_free && all_open && flush_pending == '0;

  // A flush visits the slots in turn once ready is low, so the writes taken
  // before, one at the edge at which cfg_flush first reads high included, are
  // handled first. It starts only when no earlier write-out is unanswered.
  assign flush_done = flush_index == SLOT_W'(SLOTS);
  assign flush_step = cfg_flush && !ready_q && !head_valid && !flush_done
                   && (flush_index != '0 || flush_pending == '0);
  assign flush_op = flush_step && slot_open[flush_index];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      flush_target[i] = flush_index == SLOT_W'(i);
    end
  end

  assign op_valid = head_op || force_op || flush_op;
  assign issue = op_valid && op_accept;
  assign pop = head_drop || (head_op && op_accept);

  assign target = head_op ? (hit ? match : first_free) : (force_op ? oldest : flush_target);

  always_comb begin
    op_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      op_slot = op_slot | (target[i] ? SLOT_W'(i) : '0);
    end
  end

  assign op_write = head_op && be_any;
  assign op_sector = head.sector;
  assign op_first = !(|seen);
  assign op_close = !head_op || head.last;
  assign op_state = head_op ? STATE_CLOSED : (force_op ? STATE_FORCED : STATE_FLUSHED);
  assign op_be = head.be;
  assign op_data = head.data;

  assign opening = issue && op_write && !hit;
  assign stays_open = opening && !head.last;
  assign closing = issue && (head_op ? (head.last && hit) : force_op);
  assign flush_issue = issue && flush_op;

  // A write-out's answer frees nothing, and only it can answer an open slot.
  assign flush_answer = free_valid && slot_open[free_slot];
  assign freeing = free_valid && !slot_open[free_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_index <= '0;
      flush_pending <= '0;
    end else begin
      if (!cfg_flush) begin
        flush_index <= '0;
      end else if (flush_step && (!flush_op || op_accept)) begin
        flush_index <= flush_index + 1'b1;
      end
      if (flush_issue && !flush_answer) begin
        flush_pending <= flush_pending + 1'b1;
      end else if (flush_answer && !flush_issue) begin
        flush_pending <= flush_pending - 1'b1;
      end
    end
  end

  // slot table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_open <= '0;
      open_count <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (freeing && free_slot == SLOT_W'(i)) begin
          slot_busy[i] <= 1'b0;
        end
        if (opening && first_free[i]) begin
          slot_busy[i] <= 1'b1;
          slot_open[i] <= !head.last;
        end
        if (closing && target[i]) begin
          slot_open[i] <= 1'b0;
        end
      end
      if (stays_open) begin
        open_count <= open_count + 1'b1;
      end else if (closing) begin
        open_count <= open_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (opening && first_free[i]) begin
        slot_written[i] <= sector_bit;
      end else if (issue && op_write && match[i]) begin
        slot_written[i] <= slot_written[i] | sector_bit;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_tile
    logic              tile_clk;
    logic [TILE_W-1:0] tile;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (opening && first_free[i]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile <= head.tile;
    end

    assign slot_tile[i] = tile;
  end

  // Open tiles are ranked by age, 0 the oldest. A new tile takes the open count
  // as its rank, and a close lowers the ranks above it one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_drop <= 1'b0;
    end else begin
      rank_drop <= closing;
    end
  end

  always_ff @(posedge clk) begin
    if (closing) begin
      rank_drop_slot <= target;
    end
  end

  always_comb begin
    closed_rank = '0;
    for (int i = 0; i < SLOTS; i++) begin
      closed_rank = closed_rank | (rank_drop_slot[i] ? slot_rank[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (stays_open && first_free[i]) begin
        slot_rank[i] <= open_count;
      end else if (rank_drop && slot_open[i] && slot_rank[i] > closed_rank) begin
        slot_rank[i] <= slot_rank[i] - 1'b1;
      end
    end
  end

  // slot view
  always_comb begin
    view_tile = '0;
    view_written = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (view_slot == SLOT_W'(i)) begin
        view_tile = slot_tile[i];
        view_written = slot_written[i];
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
      sts_drop <= 1'b0;
      sts_force <= 1'b0;
    end else begin
      sts_idle <= cfg_flush && !take && !head_valid && !spare_valid && flush_done && flush_pending == '0
                  && !(|(slot_busy & ~slot_open)) && !updates_outstanding;
      sts_drop <= head_drop;
      sts_force <= issue && force_op;
    end
  end

  // A slot is answered only after its close or a write-out of it, and a
  // forced close always finds the oldest open tile.
  property free_of_closing;
    @(posedge clk) disable iff (!rst_n) free_valid |-> slot_busy[free_slot] && (!slot_open[free_slot] || flush_pending != '0);
  endproperty
  assert property (free_of_closing);

  property oldest_found;
    @(posedge clk) disable iff (!rst_n) force_op |-> |oldest;
  endproperty
  assert property (oldest_found);

endmodule
