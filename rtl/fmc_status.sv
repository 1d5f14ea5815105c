// Core-side event counters and the uncorrectable-error register
module fmc_status (
  input  logic             clk,
  input  logic             rst_n,

  // slice events
  input  logic [3:0]       slice_drop,
  input  logic [3:0]       slice_force,
  input  logic [3:0]       slice_close,

  // table events
  input  logic             table_corrected,
  input  logic             table_uncorrectable,
  input  logic [2:0]       table_bank,
  input  logic [7:0]       table_row,
  input  logic             table_writeback,

  output logic [7:0][31:0] status_words
);

  // slice pulses arrive from the far partitions, so they are registered first
  logic [3:0] drop_q;
  logic [3:0] force_q;
  logic [3:0] close_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 4'd0;
      force_q <= 4'd0;
      close_q <= 4'd0;
    end else begin
      drop_q <= slice_drop;
      force_q <= slice_force;
      close_q <= slice_close;
    end
  end

  // counters
  logic [3:0][15:0] dropped;
  logic [3:0][15:0] forced;
  logic [3:0][15:0] closed;
  logic [15:0]      corrected;
  logic [15:0]      writebacks;
  logic [15:0]      uncorrectable;
  logic             error_valid;
  logic [2:0]       error_bank;
  logic [7:0]       error_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      forced <= '0;
      closed <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        dropped[n] <= dropped[n] + 16'(drop_q[n]);
        forced[n] <= forced[n] + 16'(force_q[n]);
        closed[n] <= closed[n] + 16'(close_q[n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= 16'd0;
      writebacks <= 16'd0;
      uncorrectable <= 16'd0;
      error_valid <= 1'b0;
      error_bank <= 3'd0;
      error_row <= 8'd0;
    end else begin
      // the two error counts stop at all ones, the others wrap
      if (corrected != 16'hFFFF) begin
        corrected <= corrected + 16'(table_corrected);
      end
      writebacks <= writebacks + 16'(table_writeback);
      if (uncorrectable != 16'hFFFF) begin
        uncorrectable <= uncorrectable + 16'(table_uncorrectable);
      end
      if (table_uncorrectable && !error_valid) begin
        error_valid <= 1'b1;
        error_bank <= table_bank;
        error_row <= table_row;
      end
    end
  end

  // words in the order that the ring shadow keeps them
  assign status_words[0] = {dropped[1], dropped[0]};
  assign status_words[1] = {dropped[3], dropped[2]};
  assign status_words[2] = {forced[1], forced[0]};
  assign status_words[3] = {forced[3], forced[2]};
  assign status_words[4] = {closed[1], closed[0]};
  assign status_words[5] = {closed[3], closed[2]};
  assign status_words[6] = {error_valid, 4'd0, error_bank, error_row, uncorrectable};
  assign status_words[7] = {writebacks, corrected};

endmodule
