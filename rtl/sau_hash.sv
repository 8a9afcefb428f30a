// Bank selection hash

module sau_hash (
  input  logic [31:0] address,
  output logic [1:0]  bank
);

  // Fold the line bits 25:7 into the two low line bits
  assign bank[0] = address[5] ^ (^(address & 32'h03D9_CA80));
  assign bank[1] = address[6] ^ (^(address & 32'h031A_D980));

endmodule
