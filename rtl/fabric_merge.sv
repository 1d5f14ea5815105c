// Fabric merge. Each slice's sectors land in a pair register that combines an
// even sector and the odd one after it into one 64-byte line. A round-robin
// arbiter picks one complete beat a cycle among the four slices and the
// descriptor write-back buffer and hands it to the output stage at the port.
module fabric_merge
  import fmc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // slice egress
  input  logic [3:0]                 egr_valid,
  output logic [3:0]                 egr_ready,
  input  logic [3:0][TILE_W-1:0]     egr_tile,
  input  logic [3:0][SECTOR_W-1:0]   egr_sector,
  input  logic [3:0]                 egr_last,
  input  logic [3:0][DATA_W-1:0]     egr_data,

  // descriptor write-back lines
  input  logic                       wb_valid,
  output logic                       wb_ready,
  input  logic [FAB_ADDR_W-1:0]      wb_addr,
  input  logic [FAB_BE_W-1:0]        wb_be,
  input  logic [FAB_DATA_W-1:0]      wb_data,

  // fabric port
  output logic                       fab_valid,
  input  logic                       fab_ready,
  output logic [FAB_ADDR_W-1:0]      fab_addr,
  output logic [FAB_BE_W-1:0]        fab_be,
  output logic [FAB_DATA_W-1:0]      fab_data,

  output logic                       idle
);

  localparam int BEAT_W = FAB_ADDR_W + FAB_BE_W + FAB_DATA_W;
  localparam int SOURCES = 5;

  // pair registers
  logic [3:0]                 pair_valid;
  logic [3:0]                 pair_low;
  logic [3:0]                 pair_high;
  logic [3:0]                 pair_busy;
  logic [3:0][FAB_ADDR_W-1:0] pair_addr;
  logic [3:0][FAB_DATA_W-1:0] pair_data;
  logic [SOURCES-1:0]         grant;

  for (genvar s = 0; s < 4; s++) begin : g_pair
    fabric_merge_pair u_pair (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .egr_valid  (egr_valid[s]),
      .egr_ready  (egr_ready[s]),
      .egr_tile   (egr_tile[s]),
      .egr_sector (egr_sector[s]),
      .egr_last   (egr_last[s]),
      .egr_data   (egr_data[s]),
      .beat_valid (pair_valid[s]),
      .beat_grant (grant[s]),
      .beat_addr  (pair_addr[s]),
      .beat_low   (pair_low[s]),
      .beat_high  (pair_high[s]),
      .beat_data  (pair_data[s]),
      .busy       (pair_busy[s])
    );
  end

  // round-robin from the source after the last grant
  logic [SOURCES-1:0] request;
  logic               stage_ready;
  logic [SOURCES-1:0] last_grant;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] pool;

  assign request = {wb_valid, pair_valid};
  assign after_last = request & ~((last_grant << 1) - SOURCES'(1));
  assign pool = (after_last != '0) ? after_last : request;
  assign grant = stage_ready ? (pool & (~pool + SOURCES'(1))) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SOURCES'(1) << (SOURCES - 1);
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  assign wb_ready = grant[4];

  // beat select
  logic [BEAT_W-1:0] beat;

  always_comb begin
    beat = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        beat = beat | {pair_addr[s], {32{pair_high[s]}}, {32{pair_low[s]}}, pair_data[s]};
      end
    end
    if (grant[4]) begin
      beat = beat | {wb_addr, wb_be, wb_data};
    end
  end

  // output stage, placed at the north edge
  logic [BEAT_W-1:0] out_beat;
  logic              stage_busy;

  fabric_merge_skid #(
    .WIDTH (BEAT_W)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (|grant),
    .in_ready  (stage_ready),
    .in_data   (beat),
    .out_valid (fab_valid),
    .out_ready (fab_ready),
    .out_data  (out_beat),
    .busy      (stage_busy)
  );

  assign fab_addr = out_beat[BEAT_W-1 -: FAB_ADDR_W];
  assign fab_be = out_beat[FAB_DATA_W +: FAB_BE_W];
  assign fab_data = out_beat[FAB_DATA_W-1:0];

  assign idle = !(|pair_busy) && !stage_busy && !wb_valid;

endmodule
