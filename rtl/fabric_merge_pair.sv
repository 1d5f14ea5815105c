// One slice's landing register in the fabric merge. An even sector waits in
// the low half for the odd sector that follows it, unless it closes the tile,
// and an odd sector always completes the beat. A slice sends the sectors of a
// close in order with no gap in numbering, so the sector after an even one
// without last is always its partner.
module fabric_merge_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         egr_valid,
  output logic         egr_ready,
  input  logic [23:0]  egr_tile,
  input  logic [3:0]   egr_sector,
  input  logic         egr_last,
  input  logic [255:0] egr_data,

  output logic         beat_valid,
  input  logic         beat_grant,
  output logic [26:0]  beat_addr,
  output logic         beat_low,
  output logic         beat_high,
  output logic [511:0] beat_data,
  output logic         busy
);

  logic accept;
  logic odd;
  logic full_next;
  logic ready;

  assign accept = egr_valid && egr_ready;
  assign odd = egr_sector[0];
  assign full_next = (beat_valid && !beat_grant) || (accept && (odd || egr_last));

  // ready is registered so that no path runs from the arbiter back to the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_low <= 1'b0;
      beat_high <= 1'b0;
    end else begin
      ready <= !full_next;
      beat_valid <= full_next;
      if (beat_valid && beat_grant) begin
        beat_low <= 1'b0;
        beat_high <= 1'b0;
      end
      if (accept) begin
        if (odd) begin
          beat_high <= 1'b1;
        end else begin
          beat_low <= 1'b1;
          beat_high <= 1'b0;
        end
      end
    end
  end

  assign egr_ready = rst_n && ready;
  assign busy = beat_valid || beat_low;

  // line address, taken from whichever sector opens the beat
  logic open_beat;

  assign open_beat = accept && (!odd || !beat_low);

  always_ff @(posedge clk) begin
    if (open_beat) begin
      beat_addr <= {egr_tile, egr_sector[3:1]};
    end
  end

  // sector halves
  logic low_clk;
  logic high_clk;

  fmc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (accept && !odd),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  fmc_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (accept && odd),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  logic [255:0] low_data;
  logic [255:0] high_data;

  always_ff @(posedge low_clk) begin
    low_data <= egr_data;
  end

  always_ff @(posedge high_clk) begin
    high_data <= egr_data;
  end

  assign beat_data = {high_data, low_data};

endmodule
