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

  import fmc_pkg::*;

  // resets
  logic core_rst_n;
  logic ring_reset_n;

  fmc_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  fmc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_reset_n)
  );

  // slice ports gathered by index
  logic [3:0]                   evict_valid;
  logic [3:0]                   evict_ready;
  logic [3:0][TILE_W-1:0]       evict_tile;
  logic [3:0][SECTOR_W-1:0]     evict_sector;
  logic [3:0]                   evict_last;
  logic [3:0][BE_W-1:0]         evict_be;
  logic [3:0][DATA_W-1:0]       evict_data;

  assign evict_valid = {evict3_valid, evict2_valid, evict1_valid, evict0_valid};
  assign evict_tile = {evict3_tile, evict2_tile, evict1_tile, evict0_tile};
  assign evict_sector = {evict3_sector, evict2_sector, evict1_sector, evict0_sector};
  assign evict_last = {evict3_last, evict2_last, evict1_last, evict0_last};
  assign evict_be = {evict3_be, evict2_be, evict1_be, evict0_be};
  assign evict_data = {evict3_data, evict2_data, evict1_data, evict0_data};
  assign evict0_ready = evict_ready[0];
  assign evict1_ready = evict_ready[1];
  assign evict2_ready = evict_ready[2];
  assign evict3_ready = evict_ready[3];

  logic [3:0]                   egr_valid;
  logic [3:0]                   egr_ready;
  logic [3:0][TILE_W-1:0]       egr_tile;
  logic [3:0][SECTOR_W-1:0]     egr_sector;
  logic [3:0]                   egr_last;
  logic [3:0][DATA_W-1:0]       egr_data;

  logic [3:0]                   desc_req_valid;
  logic [3:0][TILE_W-1:0]       desc_req_tile;
  logic [3:0][SLOT_W-1:0]       desc_req_slot;
  logic [3:0][3:0]              desc_req_planes;
  logic [3:0][1:0]              desc_req_state;
  logic [3:0]                   desc_rsp_valid;
  logic [3:0][SLOT_W-1:0]       desc_rsp_slot;
  logic [3:0][1:0]              desc_rsp_status;
  logic [3:0]                   desc_rsp_credit;

  logic [3:0]                   slice_idle;
  logic [3:0]                   slice_drop;
  logic [3:0]                   slice_force;
  logic [3:0]                   slice_close;

  logic                         core_enable;
  logic                         core_flush;

  // scan chains 0 to 7 run west to east through the slices
  logic [4:0][7:0]              chain;

  assign chain[0] = scan_in[7:0];
  assign scan_out = {1'b0, chain[4]};

  // slices
  fmc_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (chain[0]),
    .scan_out        (chain[1]),
    .evict_valid     (evict_valid[0]),
    .evict_ready     (evict_ready[0]),
    .evict_tile      (evict_tile[0]),
    .evict_sector    (evict_sector[0]),
    .evict_last      (evict_last[0]),
    .evict_be        (evict_be[0]),
    .evict_data      (evict_data[0]),
    .egr_valid       (egr_valid[0]),
    .egr_ready       (egr_ready[0]),
    .egr_tile        (egr_tile[0]),
    .egr_sector      (egr_sector[0]),
    .egr_last        (egr_last[0]),
    .egr_data        (egr_data[0]),
    .desc_req_valid  (desc_req_valid[0]),
    .desc_req_tile   (desc_req_tile[0]),
    .desc_req_slot   (desc_req_slot[0]),
    .desc_req_planes (desc_req_planes[0]),
    .desc_req_state  (desc_req_state[0]),
    .desc_rsp_valid  (desc_rsp_valid[0]),
    .desc_rsp_slot   (desc_rsp_slot[0]),
    .desc_rsp_status (desc_rsp_status[0]),
    .desc_rsp_credit (desc_rsp_credit[0]),
    .cfg_enable      (core_enable),
    .cfg_flush       (core_flush),
    .sts_idle        (slice_idle[0]),
    .sts_drop        (slice_drop[0]),
    .sts_force       (slice_force[0]),
    .sts_close       (slice_close[0])
  );

  fmc_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (chain[1]),
    .scan_out        (chain[2]),
    .evict_valid     (evict_valid[1]),
    .evict_ready     (evict_ready[1]),
    .evict_tile      (evict_tile[1]),
    .evict_sector    (evict_sector[1]),
    .evict_last      (evict_last[1]),
    .evict_be        (evict_be[1]),
    .evict_data      (evict_data[1]),
    .egr_valid       (egr_valid[1]),
    .egr_ready       (egr_ready[1]),
    .egr_tile        (egr_tile[1]),
    .egr_sector      (egr_sector[1]),
    .egr_last        (egr_last[1]),
    .egr_data        (egr_data[1]),
    .desc_req_valid  (desc_req_valid[1]),
    .desc_req_tile   (desc_req_tile[1]),
    .desc_req_slot   (desc_req_slot[1]),
    .desc_req_planes (desc_req_planes[1]),
    .desc_req_state  (desc_req_state[1]),
    .desc_rsp_valid  (desc_rsp_valid[1]),
    .desc_rsp_slot   (desc_rsp_slot[1]),
    .desc_rsp_status (desc_rsp_status[1]),
    .desc_rsp_credit (desc_rsp_credit[1]),
    .cfg_enable      (core_enable),
    .cfg_flush       (core_flush),
    .sts_idle        (slice_idle[1]),
    .sts_drop        (slice_drop[1]),
    .sts_force       (slice_force[1]),
    .sts_close       (slice_close[1])
  );

  fmc_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (chain[2]),
    .scan_out        (chain[3]),
    .evict_valid     (evict_valid[2]),
    .evict_ready     (evict_ready[2]),
    .evict_tile      (evict_tile[2]),
    .evict_sector    (evict_sector[2]),
    .evict_last      (evict_last[2]),
    .evict_be        (evict_be[2]),
    .evict_data      (evict_data[2]),
    .egr_valid       (egr_valid[2]),
    .egr_ready       (egr_ready[2]),
    .egr_tile        (egr_tile[2]),
    .egr_sector      (egr_sector[2]),
    .egr_last        (egr_last[2]),
    .egr_data        (egr_data[2]),
    .desc_req_valid  (desc_req_valid[2]),
    .desc_req_tile   (desc_req_tile[2]),
    .desc_req_slot   (desc_req_slot[2]),
    .desc_req_planes (desc_req_planes[2]),
    .desc_req_state  (desc_req_state[2]),
    .desc_rsp_valid  (desc_rsp_valid[2]),
    .desc_rsp_slot   (desc_rsp_slot[2]),
    .desc_rsp_status (desc_rsp_status[2]),
    .desc_rsp_credit (desc_rsp_credit[2]),
    .cfg_enable      (core_enable),
    .cfg_flush       (core_flush),
    .sts_idle        (slice_idle[2]),
    .sts_drop        (slice_drop[2]),
    .sts_force       (slice_force[2]),
    .sts_close       (slice_close[2])
  );

  fmc_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (chain[3]),
    .scan_out        (chain[4]),
    .evict_valid     (evict_valid[3]),
    .evict_ready     (evict_ready[3]),
    .evict_tile      (evict_tile[3]),
    .evict_sector    (evict_sector[3]),
    .evict_last      (evict_last[3]),
    .evict_be        (evict_be[3]),
    .evict_data      (evict_data[3]),
    .egr_valid       (egr_valid[3]),
    .egr_ready       (egr_ready[3]),
    .egr_tile        (egr_tile[3]),
    .egr_sector      (egr_sector[3]),
    .egr_last        (egr_last[3]),
    .egr_data        (egr_data[3]),
    .desc_req_valid  (desc_req_valid[3]),
    .desc_req_tile   (desc_req_tile[3]),
    .desc_req_slot   (desc_req_slot[3]),
    .desc_req_planes (desc_req_planes[3]),
    .desc_req_state  (desc_req_state[3]),
    .desc_rsp_valid  (desc_rsp_valid[3]),
    .desc_rsp_slot   (desc_rsp_slot[3]),
    .desc_rsp_status (desc_rsp_status[3]),
    .desc_rsp_credit (desc_rsp_credit[3]),
    .cfg_enable      (core_enable),
    .cfg_flush       (core_flush),
    .sts_idle        (slice_idle[3]),
    .sts_drop        (slice_drop[3]),
    .sts_force       (slice_force[3]),
    .sts_close       (slice_close[3])
  );

  // descriptor table
  logic                         table_ready;
  logic                         table_flush;
  logic                         table_busy;
  logic                         wb_valid;
  logic                         wb_ready;
  logic [FAB_ADDR_W-1:0]        wb_addr;
  logic [FAB_BE_W-1:0]          wb_be;
  logic [FAB_DATA_W-1:0]        wb_data;
  logic                         table_corrected;
  logic                         table_uncorrectable;
  logic [2:0]                   table_bank;
  logic [7:0]                   table_row;
  logic                         table_writeback;
  logic [26:0]                  core_base;
  logic                         core_base_valid;
  logic [DESC_CODE_W-1:0]       core_inject_mask;
  logic                         core_inject_armed;
  logic                         core_inject_used;

  desc_table u_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req_valid        (desc_req_valid),
    .req_tile         (desc_req_tile),
    .req_slot         (desc_req_slot),
    .req_planes       (desc_req_planes),
    .req_state        (desc_req_state),
    .rsp_valid        (desc_rsp_valid),
    .rsp_slot         (desc_rsp_slot),
    .rsp_status       (desc_rsp_status),
    .rsp_credit       (desc_rsp_credit),
    .base             (core_base),
    .base_valid       (core_base_valid),
    .inject_mask      (core_inject_mask),
    .inject_armed     (core_inject_armed),
    .inject_used      (core_inject_used),
    .flush_start      (table_flush),
    .flush_busy       (table_busy),
    .ready            (table_ready),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_addr          (wb_addr),
    .wb_be            (wb_be),
    .wb_data          (wb_data),
    .ev_corrected     (table_corrected),
    .ev_uncorrectable (table_uncorrectable),
    .ev_bank          (table_bank),
    .ev_row           (table_row),
    .ev_writeback     (table_writeback)
  );

  // fabric merge
  logic                         fabric_idle;

  fabric_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_tile   (egr_tile),
    .egr_sector (egr_sector),
    .egr_last   (egr_last),
    .egr_data   (egr_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_addr    (wb_addr),
    .wb_be      (wb_be),
    .wb_data    (wb_data),
    .fab_valid  (fab_valid),
    .fab_ready  (fab_ready),
    .fab_addr   (fab_addr),
    .fab_be     (fab_be),
    .fab_data   (fab_data),
    .idle       (fabric_idle)
  );

  // register ring
  logic                         ring_enable;
  logic [26:0]                  ring_base;
  logic                         ring_base_valid;
  logic [DESC_CODE_W-1:0]       ring_inject_mask;
  logic                         ring_cfg_write;
  logic                         ring_flush_start;
  logic                         ring_arm_start;
  logic                         ring_link_up;
  logic                         ring_flush_done;
  logic                         ring_arm_done;
  logic                         ring_core_ready;
  logic [7:0][31:0]             ring_status_words;

  ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .cfg_enable      (ring_enable),
    .cfg_base        (ring_base),
    .cfg_base_valid  (ring_base_valid),
    .cfg_inject_mask (ring_inject_mask),
    .cfg_write       (ring_cfg_write),
    .flush_start     (ring_flush_start),
    .arm_start       (ring_arm_start),
    .link_up         (ring_link_up),
    .flush_done      (ring_flush_done),
    .arm_done        (ring_arm_done),
    .core_ready      (ring_core_ready),
    .status_words    (ring_status_words)
  );

  // clock crossing
  logic                         core_link_rst_n;
  logic                         core_flush_start;
  logic                         core_flush_done;
  logic [7:0][31:0]             core_status_words;

  ring_bridge u_bridge (
    .scan_en           (scan_en),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .ring_enable       (ring_enable),
    .ring_base         (ring_base),
    .ring_base_valid   (ring_base_valid),
    .ring_inject_mask  (ring_inject_mask),
    .ring_cfg_write    (ring_cfg_write),
    .ring_flush_start  (ring_flush_start),
    .ring_arm_start    (ring_arm_start),
    .ring_link_up      (ring_link_up),
    .ring_flush_done   (ring_flush_done),
    .ring_arm_done     (ring_arm_done),
    .ring_core_ready   (ring_core_ready),
    .ring_status_words (ring_status_words),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_link_rst_n   (core_link_rst_n),
    .core_enable       (core_enable),
    .core_base         (core_base),
    .core_base_valid   (core_base_valid),
    .core_inject_mask  (core_inject_mask),
    .core_inject_armed (core_inject_armed),
    .core_inject_used  (core_inject_used),
    .core_flush_start  (core_flush_start),
    .core_flush_done   (core_flush_done),
    .core_table_ready  (table_ready),
    .core_status_words (core_status_words)
  );

  // core status and flush
  fmc_status u_status (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .slice_drop          (slice_drop),
    .slice_force         (slice_force),
    .slice_close         (slice_close),
    .table_corrected     (table_corrected),
    .table_uncorrectable (table_uncorrectable),
    .table_bank          (table_bank),
    .table_row           (table_row),
    .table_writeback     (table_writeback),
    .status_words        (core_status_words)
  );

  fmc_status_flush u_flush (
    .clk         (clk),
    .rst_n       (core_link_rst_n),
    .start       (core_flush_start),
    .slice_idle  (slice_idle),
    .table_busy  (table_busy),
    .fabric_idle (fabric_idle),
    .cfg_flush   (core_flush),
    .table_flush (table_flush),
    .done        (core_flush_done)
  );

endmodule
