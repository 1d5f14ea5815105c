// Single-bit correction and double-bit detection from a registered syndrome
module desc_ecc_correct
  import desc_ecc_pkg::*;
(
  input  logic [31:0] data,
  input  logic [6:0]  check,
  input  logic [6:0]  syndrome,
  output logic [31:0] corrected,
  output logic [6:0]  corrected_check,
  output logic        single,
  output logic        uncorrectable
);

  logic [31:0] flip;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = syndrome == COLUMN[bit_index];
    end
  end

  // A syndrome of weight one is an error in a check bit, so the entry itself
  // is right. Any other non-zero syndrome that names no column is taken as
  // uncorrectable.
  logic check_bit;

  always_comb begin
    check_bit = 1'b0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      check_bit = check_bit || (syndrome == 7'(1 << bit_index));
    end
  end

  assign corrected = data ^ flip;
  assign corrected_check = check_bit ? (check ^ syndrome) : check;
  assign single = (|flip) || check_bit;
  assign uncorrectable = (syndrome != 7'd0) && !single;

endmodule
