// SEC-DED (39,32) check matrix of the descriptor table
package desc_ecc_pkg;

  // Every data bit has a distinct column of weight three and every check bit
  // a column of weight one, so a single error leaves an odd syndrome that
  // names its bit and a double error leaves an even, non-zero one.
  localparam logic [6:0] COLUMN [32] = '{
    7'b0001011, 7'b0010011, 7'b0100011, 7'b0001101,
    7'b0010101, 7'b0100101, 7'b1000101, 7'b0011001,
    7'b0101001, 7'b1001001, 7'b0110001, 7'b1010001,
    7'b1100001, 7'b0001110, 7'b0010110, 7'b0100110,
    7'b1000110, 7'b0011010, 7'b0101010, 7'b1001010,
    7'b0110010, 7'b1010010, 7'b1100010, 7'b0011100,
    7'b0101100, 7'b1001100, 7'b0110100, 7'b1010100,
    7'b1100100, 7'b1011000, 7'b1101000, 7'b1110000
  };

endpackage
