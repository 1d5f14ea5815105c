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

  // ingress to merge
  logic                op_valid;
  logic                op_accept;
  logic                op_write;
  logic [4:0]          op_slot;
  logic [3:0]          op_sector;
  logic                op_first;
  logic                op_close;
  logic [1:0]          op_state;
  logic [31:0]         op_be;
  logic [255:0]        op_data;

  // merge and egress to store
  logic                merge_read;
  logic [4:0]          merge_read_slot;
  logic [3:0]          merge_read_sector;
  logic [7:0]          merge_read_row;
  logic                egress_read;
  logic                egress_grant;
  logic [4:0]          egress_read_slot;
  logic [3:0]          egress_read_sector;
  logic [7:0]          egress_read_row;
  logic [255:0]        read_data;
  logic                push_valid;
  logic [4:0]          push_slot;
  logic [3:0]          push_sector;
  logic [7:0]          push_row;
  logic [255:0]        push_data;
  logic                queue_room;

  // closes and slot state
  logic                close_valid;
  logic [4:0]          close_slot;
  logic [1:0]          close_state;
  logic [4:0]          view_slot;
  logic [23:0]         view_tile;
  logic [8:0]          view_written;
  logic [7:0]          view_live;
  logic                free_valid;
  logic [4:0]          free_slot;
  logic                updates_outstanding;

  // renumber
  logic                renumber_load;
  logic [7:0]          renumber_live;
  logic [3:0]          renumber_planes;
  logic [255:0]        renumber_in;
  logic [255:0]        renumber_out;

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  slice_ingress #(
    .SLOTS (SLOTS)
  ) u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .evict_valid         (evict_valid),
    .evict_ready         (evict_ready),
    .evict_tile          (evict_tile),
    .evict_sector        (evict_sector),
    .evict_last          (evict_last),
    .evict_be            (evict_be),
    .evict_data          (evict_data),
    .op_valid            (op_valid),
    .op_accept           (op_accept),
    .op_write            (op_write),
    .op_slot             (op_slot),
    .op_sector           (op_sector),
    .op_first            (op_first),
    .op_close            (op_close),
    .op_state            (op_state),
    .op_be               (op_be),
    .op_data             (op_data),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .view_slot           (view_slot),
    .view_tile           (view_tile),
    .view_written        (view_written),
    .cfg_enable          (cfg_enable),
    .cfg_flush           (cfg_flush),
    .updates_outstanding (updates_outstanding),
    .sts_idle            (sts_idle),
    .sts_drop            (sts_drop),
    .sts_force           (sts_force)
  );

  slice_merge #(
    .SLOTS (SLOTS)
  ) u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_accept   (op_accept),
    .op_write    (op_write),
    .op_slot     (op_slot),
    .op_sector   (op_sector),
    .op_first    (op_first),
    .op_close    (op_close),
    .op_state    (op_state),
    .op_be       (op_be),
    .op_data     (op_data),
    .read_req    (merge_read),
    .read_slot   (merge_read_slot),
    .read_sector (merge_read_sector),
    .read_row    (merge_read_row),
    .read_data   (read_data),
    .push_valid  (push_valid),
    .push_slot   (push_slot),
    .push_sector (push_sector),
    .push_row    (push_row),
    .push_data   (push_data),
    .queue_room  (queue_room),
    .close_valid (close_valid),
    .close_slot  (close_slot),
    .close_state (close_state),
    .live_slot   (view_slot),
    .live_planes (view_live)
  );

  slice_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .merge_read    (merge_read),
    .merge_slot    (merge_read_slot),
    .merge_sector  (merge_read_sector),
    .merge_row     (merge_read_row),
    .egress_read   (egress_read),
    .egress_grant  (egress_grant),
    .egress_slot   (egress_read_slot),
    .egress_sector (egress_read_sector),
    .egress_row    (egress_read_row),
    .read_data     (read_data),
    .push_valid    (push_valid),
    .push_slot     (push_slot),
    .push_sector   (push_sector),
    .push_row      (push_row),
    .push_data     (push_data),
    .queue_room    (queue_room)
  );

  slice_renumber u_renumber (
    .clk      (clk),
    .load     (renumber_load),
    .live_in  (renumber_live),
    .planes   (renumber_planes),
    .mask_in  (renumber_in),
    .mask_out (renumber_out)
  );

  slice_egress #(
    .SLOTS (SLOTS)
  ) u_egress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .close_valid         (close_valid),
    .close_slot          (close_slot),
    .close_state         (close_state),
    .view_slot           (view_slot),
    .view_tile           (view_tile),
    .view_written        (view_written),
    .view_live           (view_live),
    .renumber_load       (renumber_load),
    .renumber_live       (renumber_live),
    .renumber_planes     (renumber_planes),
    .renumber_in         (renumber_in),
    .renumber_out        (renumber_out),
    .read_req            (egress_read),
    .read_grant          (egress_grant),
    .read_slot           (egress_read_slot),
    .read_sector         (egress_read_sector),
    .read_row            (egress_read_row),
    .read_data           (read_data),
    .egr_valid           (egr_valid),
    .egr_ready           (egr_ready),
    .egr_tile            (egr_tile),
    .egr_sector          (egr_sector),
    .egr_last            (egr_last),
    .egr_data            (egr_data),
    .desc_req_valid      (desc_req_valid),
    .desc_req_tile       (desc_req_tile),
    .desc_req_slot       (desc_req_slot),
    .desc_req_planes     (desc_req_planes),
    .desc_req_state      (desc_req_state),
    .desc_rsp_valid      (desc_rsp_valid),
    .desc_rsp_slot       (desc_rsp_slot),
    .desc_rsp_credit     (desc_rsp_credit),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .updates_outstanding (updates_outstanding),
    .sts_close           (sts_close)
  );

endmodule
