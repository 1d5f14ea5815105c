// Reset synchronizer: asserts at once, releases on the second clock edge
module fmc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test bypass
  // Scan drives the raw reset. The select is a kit AO22 because synthesis
  // builds a mux with a consensus term on the raw reset, which case analysis
  // on test_mode cannot cut in functional mode.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n)
  );

endmodule
