// Dense plane numbers of the tile being written out, and the mask rewrite
module slice_renumber
  import fmc_pkg::*;
(
  input  logic              clk,
  input  logic              load,
  input  logic [PLANES-1:0] live_in,
  output logic [3:0]        planes,
  input  logic [DATA_W-1:0] mask_in,
  output logic [DATA_W-1:0] mask_out
);

  logic [PLANES-1:0] live;
  logic [2:0]        number [PLANES];

  always_ff @(posedge clk) begin
    if (load) begin
      live <= live_in;
    end
  end

  // number of each plane: the live planes below it
  always_comb begin
    planes = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      number[plane] = planes[2:0];
      planes = planes + 4'(live[plane]);
    end
  end

  // Pointers 8 to 15 pass unchanged.
  always_comb begin
    for (int sample = 0; sample < SAMPLES; sample++) begin
      automatic logic [3:0] pointer = mask_in[sample*4 +: 4];
      mask_out[sample*4 +: 4] = pointer[3] ? pointer : {1'b0, number[pointer[2:0]]};
    end
  end

endmodule
