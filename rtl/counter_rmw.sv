module counter_rmw
  import acl_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // compute register
  input  logic                  compute_valid,
  input  logic                  compute_walk,
  input  logic [1:0]            compute_kind,
  input  logic [ENTRY_BITS-1:0] compute_entry,
  input  logic [LEN_BITS-1:0]   compute_len,
  input  logic                  forward_new,
  input  logic                  forward_old,
  input  logic                  compute_updated,
  input  logic                  epoch,
  input  logic [31:0]           threshold_data,

  // array read data and the write in progress
  input  logic [63:0]           read_counter,
  input  logic [63:0]           read_burst,
  input  logic [63:0]           write_counter,
  input  logic [63:0]           write_burst,

  // result register, drives the array write ports
  output logic                  result_valid,
  output logic [1:0]            result_kind,
  output logic                  result_walk,
  output logic [ENTRY_BITS-1:0] result_entry,
  output logic [63:0]           result_counter,
  output logic [63:0]           result_burst,
  output logic [STAGES-1:0]     message_valid,
  output logic [10:0]           message
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_THRESHOLD = 2'd2;
  localparam logic [1:0] KIND_CLEAR = 2'd3;
  localparam logic [1:0] MESSAGE_FLIP = 2'd0;
  localparam logic [1:0] MESSAGE_CLEAR = 2'd1;
  localparam logic [63:0] CLEAR_BURST = {1'b0, {32{1'b1}}, 31'd0};

  logic [63:0] older_counter;
  logic [63:0] older_burst;
  logic [63:0] source_counter;
  logic [63:0] source_burst;
  logic [30:0] window_in;
  logic        sent_in;
  logic [31:0] threshold;
  logic [31:0] window_sum;
  logic [30:0] window_next;
  logic        threshold_reachable;
  logic        crossed;
  logic        testing;
  logic        flip;
  logic        clear;
  logic [27:0] packets_next;
  logic [14:0] bytes_low;
  logic [21:0] bytes_high_carried;
  logic [35:0] bytes_next;
  logic [2:0]  rule_low;
  logic        message_send;

  // forward select, array data enters first
  assign older_counter = forward_old ? write_counter : read_counter;
  assign older_burst = forward_old ? write_burst : read_burst;
  assign source_counter = forward_new ? result_counter : older_counter;
  assign source_burst = forward_new ? result_burst : older_burst;

  // entry not yet updated in this window
  assign window_in = compute_updated ? source_burst[30:0] : '0;
  assign sent_in = compute_updated && source_burst[63];

  assign threshold = (compute_kind == KIND_THRESHOLD) ? threshold_data : source_burst[62:31];

  // window bytes saturate, threshold test
  assign window_sum = {1'b0, window_in} + {18'd0, compute_len};
  assign window_next = window_sum[31] ? {31{1'b1}} : window_sum[30:0];

  // The test takes the sum before saturation, which differs only against thresholds the saturated
  // count cannot reach (2^31 and above), and so keeps the saturation out of the loop.
  assign threshold_reachable = (threshold < 32'h8000_0000);
  assign crossed = threshold_reachable
                   && (({2'd0, window_in} + {19'd0, compute_len}) >= {1'b0, threshold});
  assign testing = (compute_kind == KIND_UPDATE) || (compute_kind == KIND_THRESHOLD);
  assign flip = testing && crossed && !sent_in;
  assign clear = (compute_kind == KIND_CLEAR);

  // packets and bytes wrap, upper bytes by carry select
  assign packets_next = source_counter[63:36] + 28'(compute_kind == KIND_UPDATE);
  assign bytes_low = {1'b0, source_counter[13:0]} + {1'b0, compute_len};
  assign bytes_high_carried = source_counter[35:14] + 22'd1;
  assign bytes_next = {bytes_low[14] ? bytes_high_carried : source_counter[35:14], bytes_low[13:0]};

  assign rule_low = 3'(BANK) - {compute_entry[6:5], 1'b0};
  assign message_send = compute_valid && (flip || (clear && !compute_walk));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      message_valid <= '0;
    end else begin
      result_valid <= compute_valid;
      for (int s = 0; s < STAGES; s++) begin
        message_valid[s] <= message_send && (compute_entry[6:5] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    result_kind <= compute_kind;
    result_walk <= compute_walk;
    result_entry <= compute_entry;
    message <= {clear ? MESSAGE_CLEAR : MESSAGE_FLIP, compute_entry[4:0], rule_low, epoch};
    if (clear) begin
      result_counter <= '0;
      result_burst <= CLEAR_BURST;
    end else begin
      result_counter <= {packets_next, bytes_next};
      result_burst <= {sent_in || flip, threshold, window_next};
    end
  end

endmodule
