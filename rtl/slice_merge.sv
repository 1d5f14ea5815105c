// Merge and reference count. A write takes its old sector from a constant on the
// first write to the sector, from the merged sector one stage ahead, or from a
// store read, and merges its enabled bytes over it. For the mask, each 64-bit lane
// then counts the old and new pointers of its enabled bytes per plane, the lanes
// are summed into a signed delta, and the delta is added to the slot's counts.
// The add takes its own previous result when the next mask write is to the same
// slot, so back-to-back mask writes to one tile update on consecutive cycles.
module slice_merge
  import fmc_pkg::*;
#(
  parameter int SLOTS = 28
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // operations from ingress
  input  logic                op_valid,
  output logic                op_accept,
  input  logic                op_write,
  input  logic [SLOT_W-1:0]   op_slot,
  input  logic [SECTOR_W-1:0] op_sector,
  input  logic                op_first,
  input  logic                op_close,
  input  logic [1:0]          op_state,
  input  logic [BE_W-1:0]     op_be,
  input  logic [DATA_W-1:0]   op_data,

  // store
  output logic                read_req,
  output logic [SLOT_W-1:0]   read_slot,
  output logic [SECTOR_W-1:0] read_sector,
  output logic [7:0]          read_row,
  input  logic [DATA_W-1:0]   read_data,
  output logic                push_valid,
  output logic [SLOT_W-1:0]   push_slot,
  output logic [SECTOR_W-1:0] push_sector,
  output logic [7:0]          push_row,
  output logic [DATA_W-1:0]   push_data,
  input  logic                queue_room,

  // closes, in order
  output logic                close_valid,
  output logic [SLOT_W-1:0]   close_slot,
  output logic [1:0]          close_state,

  // live planes of one slot
  input  logic [SLOT_W-1:0]   live_slot,
  output logic [PLANES-1:0]   live_planes
);

  localparam int PART_W = 5;
  localparam int DELTA_W = 8;

  // stage A: old sector and merge
  logic                a_valid;
  logic                a_write;
  logic [SLOT_W-1:0]   a_slot;
  logic [SECTOR_W-1:0] a_sector;
  logic                a_first;
  logic                a_close;
  logic [1:0]          a_state;
  logic                a_wait;
  logic [BE_W-1:0]     a_be;
  logic [DATA_W-1:0]   a_data;
  logic                a_mask;
  logic [7:0]          a_row;
  logic                a_done;
  logic                ahead_match;
  logic                op_take;
  logic                a_clk;
  logic [DATA_W-1:0]   old_fill;
  logic [DATA_W-1:0]   old_sector;
  logic [DATA_W-1:0]   merged;

  // stage M: lane counts and store write
  logic                m_valid;
  logic                m_write;
  logic [SLOT_W-1:0]   m_slot;
  logic [SECTOR_W-1:0] m_sector;
  logic [7:0]          m_row;
  logic                m_first;
  logic                m_close;
  logic [1:0]          m_state;
  logic                m_mask;
  logic [DATA_W-1:0]   m_merged;
  logic [DATA_W-1:0]   m_old;
  logic [BE_W-1:0]     m_be;
  logic                m_merged_clk;
  logic                m_old_clk;
  logic [PART_W-1:0]   lane_inc [LANES][PLANES];
  logic [PART_W-1:0]   lane_dec [LANES][PLANES];

  // stage D: delta and count read
  logic                d_valid;
  logic                d_count;
  logic [SLOT_W-1:0]   d_slot;
  logic                d_first;
  logic                d_close;
  logic [1:0]          d_state;
  logic [PART_W-1:0]   d_inc [LANES][PLANES];
  logic [PART_W-1:0]   d_dec [LANES][PLANES];
  logic                d_clk;
  logic [DELTA_W-1:0]  delta [PLANES];
  logic [COUNT_W-1:0]  slot_counts [PLANES];
  logic [COUNT_W-1:0]  base [PLANES];

  // stage C: count add
  logic                c_valid;
  logic                c_count;
  logic [SLOT_W-1:0]   c_slot;
  logic                c_close;
  logic [1:0]          c_state;
  logic                c_forward;
  logic [COUNT_W-1:0]  c_delta [PLANES];
  logic [COUNT_W-1:0]  c_base [PLANES];
  logic [COUNT_W-1:0]  c_prior [PLANES];
  logic [COUNT_W-1:0]  c_result [PLANES];
  logic [COUNT_W-1:0]  c_last [PLANES];
  logic                c_clk;
  logic                c_last_clk;

  // count array
  logic [COUNT_W-1:0]  count [SLOTS][PLANES];
  logic [PLANES-1:0]   live [SLOTS];

  // A: hand-over and read
  assign a_mask = a_sector == '0;
  assign a_row = 8'(a_slot) * 8'd9 + 8'(a_sector);
  assign ahead_match = m_write && m_slot == a_slot && m_sector == a_sector;
  assign a_done = a_valid && (!a_write || a_wait || (queue_room && (a_first || ahead_match)));
  // A read is asked for only with room in the queue, so the write always
  // leaves in the one cycle in which its read data is valid.
  assign read_req = a_valid && a_write && !a_first && !ahead_match && !a_wait && queue_room;
  assign read_slot = a_slot;
  assign read_sector = a_sector;
  assign read_row = a_row;
  assign op_accept = !a_valid || a_done;
  assign op_take = op_valid && op_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_wait <= 1'b0;
    end else begin
      a_wait <= read_req;
      if (op_accept) begin
        a_valid <= op_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_take) begin
      a_write <= op_write;
      a_slot <= op_slot;
      a_sector <= op_sector;
      a_first <= op_first;
      a_close <= op_close;
      a_state <= op_state;
    end
  end

  fmc_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (op_take && op_write),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_be <= op_be;
    a_data <= op_data;
  end

  // A: old sector and byte merge
  assign old_fill = a_mask ? '1 : '0;
  assign old_sector = a_first ? old_fill : (a_wait ? read_data : m_merged);

  always_comb begin
    for (int b = 0; b < BE_W; b++) begin
      merged[b*8 +: 8] = a_be[b] ? a_data[b*8 +: 8] : old_sector[b*8 +: 8];
    end
  end

  // M
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_write <= 1'b0;
    end else begin
      m_valid <= a_done;
      m_write <= a_done && a_write;
    end
  end

  always_ff @(posedge clk) begin
    if (a_done) begin
      m_slot <= a_slot;
      m_sector <= a_sector;
      m_row <= a_row;
      m_first <= a_first;
      m_close <= a_close;
      m_state <= a_state;
      m_mask <= a_mask;
    end
  end

  fmc_clock_gate u_m_merged_gate (
    .clk         (clk),
    .enable      (a_done && a_write),
    .test_enable (scan_en),
    .gated_clk   (m_merged_clk)
  );

  always_ff @(posedge m_merged_clk) begin
    m_merged <= merged;
  end

  fmc_clock_gate u_m_old_gate (
    .clk         (clk),
    .enable      (a_done && a_write && a_mask),
    .test_enable (scan_en),
    .gated_clk   (m_old_clk)
  );

  always_ff @(posedge m_old_clk) begin
    m_old <= old_sector;
    m_be <= a_be;
  end

  assign push_valid = m_write;
  assign push_slot = m_slot;
  assign push_sector = m_sector;
  assign push_row = m_row;
  assign push_data = m_merged;

  // M: per-lane pointer counts of the enabled bytes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        lane_inc[lane][plane] = '0;
        lane_dec[lane][plane] = '0;
        for (int sample = 0; sample < 16; sample++) begin
          automatic int n = lane * 16 + sample;
          automatic logic [3:0] old_ptr = m_old[n*4 +: 4];
          automatic logic [3:0] new_ptr = m_merged[n*4 +: 4];
          automatic logic enabled = m_be[n/2];
          lane_inc[lane][plane] = lane_inc[lane][plane] + PART_W'(enabled && new_ptr == 4'(plane));
          lane_dec[lane][plane] = lane_dec[lane][plane] + PART_W'(enabled && old_ptr == 4'(plane));
        end
      end
    end
  end

  // D
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_count <= 1'b0;
    end else begin
      d_valid <= m_valid;
      d_count <= m_write && m_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (m_valid) begin
      d_slot <= m_slot;
      d_first <= m_first;
      d_close <= m_close;
      d_state <= m_state;
    end
  end

  fmc_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (m_write && m_mask),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_inc <= lane_inc;
    d_dec <= lane_dec;
  end

  // D: lane sums and the slot's counts, read a cycle ahead of the add
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      delta[plane] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        delta[plane] = delta[plane] + DELTA_W'(d_inc[lane][plane]) - DELTA_W'(d_dec[lane][plane]);
      end
    end
  end

  always_comb begin
    slot_counts = '{default: '0};
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (d_slot == SLOT_W'(slot)) begin
        slot_counts = count[slot];
      end
    end
    for (int plane = 0; plane < PLANES; plane++) begin
      base[plane] = d_first ? '0 : slot_counts[plane];
    end
  end

  // C
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_count <= 1'b0;
    end else begin
      c_valid <= d_valid;
      c_count <= d_count;
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      c_slot <= d_slot;
      c_close <= d_close;
      c_state <= d_state;
      c_forward <= c_count && c_slot == d_slot && !d_first;
    end
  end

  fmc_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (d_count),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  // Counts stay within 0 to 64, so the add can run modulo 128 and the sign
  // bit of the delta is not kept.
  always_ff @(posedge c_clk) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      c_delta[plane] <= delta[plane][COUNT_W-1:0];
    end
    c_base <= base;
  end

  // Only the forwarding mux and the add sit in this loop.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      c_prior[plane] = c_forward ? c_last[plane] : c_base[plane];
      c_result[plane] = c_prior[plane] + c_delta[plane];
    end
  end

  fmc_clock_gate u_c_last_gate (
    .clk         (clk),
    .enable      (c_count),
    .test_enable (scan_en),
    .gated_clk   (c_last_clk)
  );

  always_ff @(posedge c_last_clk) begin
    c_last <= c_result;
  end

  // count array
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic               slot_clk;
    logic [COUNT_W-1:0] slot_count [PLANES];
    logic [PLANES-1:0]  slot_live;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (c_count && c_slot == SLOT_W'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        slot_count[plane] <= c_result[plane];
        slot_live[plane] <= c_result[plane] != '0;
      end
    end

    assign count[slot] = slot_count;
    assign live[slot] = slot_live;
  end

  assign close_valid = c_valid && c_close;
  assign close_slot = c_slot;
  assign close_state = c_state;
  always_comb begin
    live_planes = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (live_slot == SLOT_W'(slot)) begin
        live_planes = live[slot];
      end
    end
  end

  // A count outside 0 to 64 means the mask and its counts disagree.
  property count_in_range;
    @(posedge clk) disable iff (!rst_n) c_count |-> c_result[0] <= 7'd64 && c_result[1] <= 7'd64 && c_result[2] <= 7'd64 && c_result[3] <= 7'd64 && c_result[4] <= 7'd64 && c_result[5] <= 7'd64 && c_result[6] <= 7'd64 && c_result[7] <= 7'd64;
  endproperty
  assert property (count_in_range);

endmodule
