// Check bits of a descriptor table entry
module desc_ecc_encode
  import desc_ecc_pkg::*;
(
  input  logic [31:0] data,
  output logic [38:0] code
);

  logic [6:0] check;

  always_comb begin
    check = 7'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      check = check ^ (COLUMN[bit_index] & {7{data[bit_index]}});
    end
  end

  assign code = {check, data};

endmodule
