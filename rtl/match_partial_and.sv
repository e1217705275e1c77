module match_partial_and
  import acl_pkg::*;
(
  input  logic [4:0][RULES-1:0] word,
  output logic [RULES-1:0]      product
);

  assign product = word[0] & word[1] & word[2] & word[3] & word[4];

endmodule
