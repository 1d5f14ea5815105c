// One render-cache slice: ingress, merge and reference count, sector store,
// renumber and egress around four 256x64 SRAMs.
module fmc_slice #(
  parameter int SLOTS = 28
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // eviction port
  input  logic         evict_valid,
  output logic         evict_ready,
  input  logic [23:0]  evict_tile,
  input  logic [3:0]   evict_sector,
  input  logic         evict_last,
  input  logic [31:0]  evict_be,
  input  logic [255:0] evict_data,

  // egress port to the fabric merge
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [23:0]  egr_tile,
  output logic [3:0]   egr_sector,
  output logic         egr_last,
  output logic [255:0] egr_data,

  // descriptor updates
  output logic         desc_req_valid,
  output logic [23:0]  desc_req_tile,
  output logic [4:0]   desc_req_slot,
  output logic [3:0]   desc_req_planes,
  output logic [1:0]   desc_req_state,
  input  logic         desc_rsp_valid,
  input  logic [4:0]   desc_rsp_slot,
  input  logic [1:0]   desc_rsp_status,
  input  logic         desc_rsp_credit,

  // configuration and status
  input  logic         cfg_enable,
  input  logic         cfg_flush,
  output logic         sts_idle,
  output logic         sts_drop,
  output logic         sts_force,
  output logic         sts_close
);

endmodule
