// Syndrome of a code word read from the descriptor table
module desc_ecc_syndrome
  import desc_ecc_pkg::*;
(
  input  logic [38:0] code,
  output logic [6:0]  syndrome
);

  always_comb begin
    syndrome = code[38:32];
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      syndrome = syndrome ^ (COLUMN[bit_index] & {7{code[bit_index]}});
    end
  end

endmodule
