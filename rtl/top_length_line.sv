module top_length_line
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic [LEN_BITS-1:0] issue_len,
  output logic [LEN_BITS-1:0] upd_len
);

  // cycles 2 to 8, so the length meets the updates at the counter input register
  localparam int DEPTH = 7;

  logic [LEN_BITS-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= issue_len;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign upd_len = line[DEPTH-1];

endmodule
