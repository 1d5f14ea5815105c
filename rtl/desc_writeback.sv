// Write-back path of the descriptor table. Victims wait in a five-place queue
// and are folded, one a cycle, into six 64-byte lines keyed by T[23:4], and
// when no line is free the oldest moves to the register that faces the fabric
// merge. No line opens or leaves while the base is not valid, so no
// write-back goes out with the base of a ring reset.
module desc_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [23:0]  push_tile,
  input  logic [3:0]   push_planes,
  input  logic [1:0]   push_state,
  output logic [2:0]   queued,

  input  logic [26:0]  base,
  input  logic         base_valid,
  input  logic         drain,
  output logic         empty,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [26:0]  wb_addr,
  output logic [63:0]  wb_be,
  output logic [511:0] wb_data
);

  localparam int LINES = 6;
  localparam int LINE_INDEX_W = 3;

  // victim queue
  logic        victim_valid;
  logic [29:0] victim;
  logic [19:0] victim_key;
  logic [3:0]  victim_index;
  logic [5:0]  victim_value;
  logic        victim_take;

  desc_queue #(
    .WIDTH (30)
  ) u_victims (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  ({push_tile, push_state, push_planes}),
    .pop        (victim_take),
    .head_valid (victim_valid),
    .head_data  (victim),
    .level      (queued)
  );

  assign victim_key = victim[29:10];
  assign victim_index = victim[9:6];
  assign victim_value = victim[5:0];

  // lines, oldest first from line_head
  logic [LINES-1:0]                line_valid;
  logic [LINES-1:0][19:0]          line_key;
  logic [LINES-1:0][26:0]          line_addr;
  logic [LINES-1:0][15:0]          line_mask;
  logic [LINES-1:0][15:0][5:0]     line_value;
  logic [LINE_INDEX_W-1:0]         line_head;
  logic [LINE_INDEX_W-1:0]         line_tail;
  logic [LINE_INDEX_W:0]           line_count;

  logic [LINES-1:0] hit;
  logic             any_hit;
  logic             can_open;
  logic             out_valid;
  logic             move;
  logic             open_line;
  logic [LINES-1:0] write_line;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      hit[l] = line_valid[l] && (line_key[l] == victim_key);
    end
  end

  assign any_hit = |hit;
  assign can_open = line_count != (LINE_INDEX_W + 1)'(LINES);
  assign victim_take = base_valid && victim_valid && (any_hit || can_open);
  assign open_line = victim_take && !any_hit;

  assign move = base_valid && !out_valid && (line_count != '0)
             && ((victim_valid && !any_hit && !can_open) || (!victim_valid && drain));

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      write_line[l] = victim_take && (any_hit ? hit[l] : (line_tail == LINE_INDEX_W'(l)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_head <= '0;
      line_tail <= '0;
      line_count <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        if (open_line && (line_tail == LINE_INDEX_W'(l))) begin
          line_valid[l] <= 1'b1;
        end
        if (move && (line_head == LINE_INDEX_W'(l))) begin
          line_valid[l] <= 1'b0;
        end
      end
      if (open_line) begin
        line_tail <= (line_tail == LINE_INDEX_W'(LINES - 1)) ? '0 : line_tail + 1'b1;
      end
      if (move) begin
        line_head <= (line_head == LINE_INDEX_W'(LINES - 1)) ? '0 : line_head + 1'b1;
      end
      line_count <= line_count + (LINE_INDEX_W + 1)'(open_line) - (LINE_INDEX_W + 1)'(move);
    end
  end

  // A newly opened line starts with only its first victim's enable set, so
  // whatever the line held before is masked off.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (write_line[l]) begin
        line_mask[l] <= (open_line ? 16'd0 : line_mask[l]) | (16'd1 << victim_index);
      end
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic key_clk;

    fmc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (open_line && (line_tail == LINE_INDEX_W'(l))),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    logic [19:0] key;
    logic [26:0] addr;

    // key and address, fixed when the line opens
    always_ff @(posedge key_clk) begin
      key <= victim_key;
      addr <= base + 27'(victim_key);
    end

    assign line_key[l] = key;
    assign line_addr[l] = addr;

    for (genvar i = 0; i < 16; i++) begin : g_slot
      logic slot_clk;

      fmc_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (write_line[l] && (victim_index == 4'(i))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      logic [5:0] value;

      always_ff @(posedge slot_clk) begin
        value <= victim_value;
      end

      assign line_value[l][i] = value;
    end
  end

  // output register
  logic [26:0]      out_addr;
  logic [19:0]      out_key;
  logic [15:0]      out_mask;
  logic [15:0][5:0] out_value;
  logic             out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (move) begin
      out_valid <= 1'b1;
    end else if (wb_ready) begin
      out_valid <= 1'b0;
    end
  end

  fmc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_addr <= line_addr[line_head];
    out_key <= line_key[line_head];
    out_mask <= line_mask[line_head];
    out_value <= line_value[line_head];
  end

  assign wb_valid = out_valid;
  assign wb_addr = out_addr;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      wb_be[4*i +: 4] = {4{out_mask[i]}};
      wb_data[32*i +: 32] = {out_key, 4'(i), 2'b00, out_value[i]};
    end
  end

  assign empty = !victim_valid && (line_count == '0) && !out_valid;

endmodule
