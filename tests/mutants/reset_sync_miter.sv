// The reset synchronizer against its mutated copy, on the same clock and pins
module reset_sync_miter (
  input logic clk,
  input logic arst_n,
  input logic test_mode
);

  logic original_rst_n;
  logic mutant_rst_n;

  fmc_reset_sync u_original (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (original_rst_n)
  );

  fmc_reset_sync_mutant u_mutant (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (mutant_rst_n)
  );

  // Both start in reset, so their stages agree from then on. The solver may
  // change arst_n and test_mode at any instant, not only at clock edges.
  initial assume (!arst_n);

  always_comb begin
    assert (original_rst_n == mutant_rst_n);
  end

endmodule
