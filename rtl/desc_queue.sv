// Queue of the descriptor table: four entries behind a head in a register of
// its own, so the round-robin and the macro address start straight from flops.
// Its writers hold credits or a reservation, so it never holds more than five.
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
  logic [2:0]            stored;
  logic                  load_head;
  logic                  from_store;
  logic                  push_store;
  logic                  take_store;

  // the head refills from the store, or straight from a push when the store is empty
  assign load_head = !head_valid || pop;
  assign from_store = stored != 3'd0;
  assign take_store = load_head && from_store;
  assign push_store = push && !(load_head && !from_store);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      stored <= 3'd0;
    end else begin
      if (load_head) begin
        head_valid <= from_store || push;
      end
      if (push_store) begin
        write_index <= write_index + 2'd1;
      end
      if (take_store) begin
        read_index <= read_index + 2'd1;
      end
      stored <= stored + 3'(push_store) - 3'(take_store);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    fmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_store && (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[e] = value;
  end

  logic head_clk;

  fmc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head && (from_store || push)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= from_store ? entry[read_index] : push_data;
  end

  assign level = stored + 3'(head_valid);

endmodule
