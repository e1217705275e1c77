module top_merge
  import acl_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     west_valid,
  input  logic [1:0]               west_hit,
  input  logic [2*INDEX_BITS-1:0]  west_index,
  input  logic [2*ACTION_BITS-1:0] west_action,
  input  logic [1:0]               east_hit,
  input  logic [2*INDEX_BITS-1:0]  east_index,
  input  logic [2*ACTION_BITS-1:0] east_action,
  input  logic [ACTION_BITS-1:0]   default_action,
  output logic                     act_valid,
  output logic [ACTION_BITS-1:0]   act_action,
  output logic [STAGES-1:0]        act_hit,
  output logic [STAGES*INDEX_BITS-1:0] act_index
);

  logic [1:0]               delay_hit;
  logic [2*INDEX_BITS-1:0]  delay_index;
  logic [ACTION_BITS-1:0]   delay_action;
  logic [ACTION_BITS-1:0]   delay_tail;
  logic [STAGES-1:0]        stage_hit;
  logic [ACTION_BITS-1:0]   action;
  logic                     merge_valid;
  logic [STAGES-1:0]        merge_hit;
  logic [STAGES*INDEX_BITS-1:0] merge_index;
  logic [ACTION_BITS-1:0]   merge_action;

  // east results wait one cycle, as the west ones do in the counter;
  // stage 3 is merged with the default action on the way
  always_ff @(posedge clk) begin
    delay_hit <= east_hit;
    delay_index <= east_index;
    delay_action <= east_action[ACTION_BITS-1:0];
    delay_tail <= east_hit[1] ? east_action[2*ACTION_BITS-1:ACTION_BITS] : default_action;
  end

  // stage order: west is stages 0 and 2, east is stages 1 and 3
  assign stage_hit = {delay_hit[1], west_hit[1], delay_hit[0], west_hit[0]};

  // lowest stage that hits
  always_comb begin
    if (west_hit[0]) begin
      action = west_action[ACTION_BITS-1:0];
    end else if (delay_hit[0]) begin
      action = delay_action;
    end else if (west_hit[1]) begin
      action = west_action[2*ACTION_BITS-1:ACTION_BITS];
    end else begin
      action = delay_tail;
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_hit <= '0;
    end else begin
      merge_valid <= west_valid;
      merge_hit <= west_valid ? stage_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    merge_index <= {delay_index[2*INDEX_BITS-1:INDEX_BITS], west_index[2*INDEX_BITS-1:INDEX_BITS],
                    delay_index[INDEX_BITS-1:0], west_index[INDEX_BITS-1:0]};
    merge_action <= action;
  end

  // east edge output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid <= 1'b0;
      act_hit <= '0;
    end else begin
      act_valid <= merge_valid;
      act_hit <= merge_hit;
    end
  end

  always_ff @(posedge clk) begin
    act_index <= merge_index;
    act_action <= merge_action;
  end

endmodule
