// Burrow-FMC: four slices, the descriptor table, the fabric merge and the
// register-ring node.
module burrow_fmc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // eviction ports, one per slice
  input  logic         evict0_valid,
  output logic         evict0_ready,
  input  logic [23:0]  evict0_tile,
  input  logic [3:0]   evict0_sector,
  input  logic         evict0_last,
  input  logic [31:0]  evict0_be,
  input  logic [255:0] evict0_data,
  input  logic         evict1_valid,
  output logic         evict1_ready,
  input  logic [23:0]  evict1_tile,
  input  logic [3:0]   evict1_sector,
  input  logic         evict1_last,
  input  logic [31:0]  evict1_be,
  input  logic [255:0] evict1_data,
  input  logic         evict2_valid,
  output logic         evict2_ready,
  input  logic [23:0]  evict2_tile,
  input  logic [3:0]   evict2_sector,
  input  logic         evict2_last,
  input  logic [31:0]  evict2_be,
  input  logic [255:0] evict2_data,
  input  logic         evict3_valid,
  output logic         evict3_ready,
  input  logic [23:0]  evict3_tile,
  input  logic [3:0]   evict3_sector,
  input  logic         evict3_last,
  input  logic [31:0]  evict3_be,
  input  logic [255:0] evict3_data,

  // fabric write port
  output logic         fab_valid,
  input  logic         fab_ready,
  output logic [26:0]  fab_addr,
  output logic [63:0]  fab_be,
  output logic [511:0] fab_data,

  // register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data
);

endmodule
