module match_priority_encoder
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    match_valid,
  input  logic [RULES-1:0]        match,
  output logic                    slot_valid,
  output logic                    winner_hit,
  output logic [INDEX_BITS-1:0]   winner_index
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = 16;

  logic [GROUPS*GROUP_BITS-1:0]    match_padded;
  logic [GROUPS-1:0]               group_hit;
  logic [GROUPS-1:0][3:0]          group_index;
  logic [3:0]                      winner_group;

  // lowest set bit of sixteen; bit 15 only matters for the hit
  function automatic logic [3:0] lowest_set(input logic [14:0] bits);
    logic [6:0] half;
    logic [2:0] quarter;
    lowest_set[3] = ~|bits[7:0];
    half = lowest_set[3] ? bits[14:8] : bits[6:0];
    lowest_set[2] = ~|half[3:0];
    quarter = lowest_set[2] ? half[6:4] : half[2:0];
    lowest_set[1] = ~|quarter[1:0];
    lowest_set[0] = lowest_set[1] ? ~quarter[2] : ~quarter[0];
  endfunction

  assign match_padded = (GROUPS*GROUP_BITS)'(match);

  // first stage, per group of sixteen rules
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g] <= |match_padded[g*GROUP_BITS +: GROUP_BITS];
      group_index[g] <= lowest_set(match_padded[g*GROUP_BITS +: GROUP_BITS-1]);
    end
  end

  // second stage, lowest group wins
  assign winner_group = lowest_set(group_hit[GROUPS-2:0]);
  assign winner_hit = slot_valid && (|group_hit);
  assign winner_index = {winner_group, group_index[winner_group]};

endmodule
