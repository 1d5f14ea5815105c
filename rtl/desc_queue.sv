// Four-entry queue of the descriptor table. Its writers hold credits or a
// reservation, so it is never full when it is written.
module desc_queue #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       level
);

  logic [3:0][WIDTH-1:0] entry;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [2:0]            count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  assign head_valid = count != 3'd0;
  assign head_data = entry[read_index];
  assign level = count;

endmodule
