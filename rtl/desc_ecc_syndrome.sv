// Syndrome of a code word read from the descriptor table
module desc_ecc_syndrome (
  input  logic [38:0] code,
  output logic [6:0]  syndrome
);

  logic [38:0] expected;

  desc_ecc_encode u_encode (
    .data (code[31:0]),
    .code (expected)
  );

  assign syndrome = expected[38:32] ^ code[38:32];

endmodule
