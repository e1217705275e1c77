module match_and_tree
  import acl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       key_valid,
  input  logic [FIELDS-1:0][255:0]   field_word,
  input  logic [RULES-1:0]           rule_enable,
  output logic                       match_valid,
  output logic [RULES-1:0]           match
);

  logic                         read_valid;
  logic [4:0][RULES-1:0]        lower_word;
  logic [4:0][RULES-1:0]        upper_word;
  logic [RULES-1:0]             lower_product;
  logic [RULES-1:0]             upper_product;

  // fields 0-4 and 5-9 sit in separate sram column groups
  for (genvar i = 0; i < 5; i++) begin : g_word
    assign lower_word[i] = field_word[i][RULES-1:0];
    assign upper_word[i] = field_word[i+5][RULES-1:0];
  end

  match_partial_and u_lower (
    .word    (lower_word),
    .product (lower_product)
  );

  match_partial_and u_upper (
    .word    (upper_word),
    .product (upper_product)
  );

  // slot valid beside the sram read and the match register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      read_valid <= key_valid;
      match_valid <= read_valid;
    end
  end

  // match register
  always_ff @(posedge clk) begin
    match <= lower_product & upper_product & rule_enable;
  end

endmodule
