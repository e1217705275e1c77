module manas_acl
  import acl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hdr_valid,
  input  logic [HDR_BITS-1:0]           hdr_data,
  input  logic [LEN_BITS-1:0]           hdr_len,
  output logic                          hdr_ready,
  output logic                          act_valid,
  output logic [ACTION_BITS-1:0]        act_action,
  output logic [STAGES-1:0]             act_hit,
  output logic [STAGES*INDEX_BITS-1:0]  act_index,
  input  logic                          tick,
  input  logic                          ring_clk,
  input  logic                          ring_rst_n,
  input  logic                          ring_in_valid,
  input  logic                          ring_in_sof,
  input  logic [15:0]                   ring_in_data,
  output logic                          ring_out_valid,
  output logic                          ring_out_sof,
  output logic [15:0]                   ring_out_data,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int MATCH_SCAN_BASE = TOP_CHAINS;
  localparam int COUNTER_SCAN_BASE = TOP_CHAINS + STAGES * MATCH_CHAINS;

  // resets
  logic                          core_rst_n;
  logic [STAGES-1:0]             match_rst_n;
  logic                          counter_rst_n;
  logic                          ring_domain_rst_n;

  // lookup pipeline
  logic                          issue_valid;
  logic [HDR_BITS-1:0]           issue_data;
  logic [LEN_BITS-1:0]           issue_len;
  logic [LEN_BITS-1:0]           upd_len;
  logic                          upd_stall;
  logic                          tick_q;
  logic [STAGES-1:0]             res_valid;
  logic [STAGES-1:0]             res_hit;
  logic [INDEX_BITS-1:0]         res_index [STAGES];
  logic [ACTION_BITS-1:0]        res_action [STAGES];
  logic [1:0]                    west_valid;
  logic [1:0]                    west_hit;
  logic [2*INDEX_BITS-1:0]       west_index;
  logic [2*ACTION_BITS-1:0]      west_action;

  // counter updates and flips
  logic [STAGES-1:0]             upd_valid;
  logic [STAGES*INDEX_BITS-1:0]  upd_index;
  logic [STAGES-1:0]             flip_valid;
  logic [2*STAGES-1:0]           flip_kind;
  logic [STAGES*INDEX_BITS-1:0]  flip_index;
  logic [STAGES-1:0]             flip_epoch;

  // configuration
  logic                          node_request;
  logic                          node_taken;
  logic                          node_response;
  logic                          node_core_reset;
  logic                          request_write;
  logic [15:0]                   request_address;
  logic [63:0]                   request_data;
  logic [7:0]                    request_tag;
  logic                          hub_ring_reset;
  logic                          hub_request;
  logic                          hub_take;
  logic                          hub_send;
  logic                          hub_response_busy;
  logic [1:0]                    response_status;
  logic [63:0]                   response_data;
  logic [7:0]                    response_tag;
  logic [ACTION_BITS-1:0]        default_action;
  logic [15:0]                   window;
  logic                          bubble_req;
  logic [STAGES:0]               cfg_in_valid;
  logic [3:0]                    cfg_in_data;
  logic [STAGES:0]               cfg_out_valid;
  logic [4*(STAGES+1)-1:0]       cfg_out_data;

  // top chains are stitched after floorplan
  assign scan_out[TOP_CHAINS-1:0] = '0;

  top_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_rst_n        (core_rst_n),
    .match_rst_n       (match_rst_n),
    .counter_rst_n     (counter_rst_n),
    .ring_domain_rst_n (ring_domain_rst_n)
  );

  top_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .hdr_valid   (hdr_valid),
    .hdr_data    (hdr_data),
    .hdr_len     (hdr_len),
    .hdr_ready   (hdr_ready),
    .upd_stall   (upd_stall),
    .bubble_req  (bubble_req),
    .issue_valid (issue_valid),
    .issue_data  (issue_data),
    .issue_len   (issue_len)
  );

  top_length_line u_length_line (
    .clk       (clk),
    .issue_len (issue_len),
    .upd_len   (upd_len)
  );

  // tick input register
  always_ff @(posedge clk) begin
    tick_q <= tick;
  end

  // match stages
  acl_match u_match0 (
    .clk           (clk),
    .rst_n         (match_rst_n[0]),
    .hdr_valid     (issue_valid),
    .hdr_data      (issue_data),
    .res_valid     (res_valid[0]),
    .res_hit       (res_hit[0]),
    .res_index     (res_index[0]),
    .res_action    (res_action[0]),
    .upd_valid     (upd_valid[0]),
    .upd_index     (upd_index[7:0]),
    .flip_valid    (flip_valid[0]),
    .flip_kind     (flip_kind[1:0]),
    .flip_index    (flip_index[7:0]),
    .flip_epoch    (flip_epoch[0]),
    .cfg_in_valid  (cfg_in_valid[0]),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid[0]),
    .cfg_out_data  (cfg_out_data[3:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[MATCH_SCAN_BASE + 0*MATCH_CHAINS +: MATCH_CHAINS]),
    .scan_out      (scan_out[MATCH_SCAN_BASE + 0*MATCH_CHAINS +: MATCH_CHAINS])
  );

  acl_match u_match1 (
    .clk           (clk),
    .rst_n         (match_rst_n[1]),
    .hdr_valid     (issue_valid),
    .hdr_data      (issue_data),
    .res_valid     (res_valid[1]),
    .res_hit       (res_hit[1]),
    .res_index     (res_index[1]),
    .res_action    (res_action[1]),
    .upd_valid     (upd_valid[1]),
    .upd_index     (upd_index[15:8]),
    .flip_valid    (flip_valid[1]),
    .flip_kind     (flip_kind[3:2]),
    .flip_index    (flip_index[15:8]),
    .flip_epoch    (flip_epoch[1]),
    .cfg_in_valid  (cfg_in_valid[1]),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid[1]),
    .cfg_out_data  (cfg_out_data[7:4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[MATCH_SCAN_BASE + 1*MATCH_CHAINS +: MATCH_CHAINS]),
    .scan_out      (scan_out[MATCH_SCAN_BASE + 1*MATCH_CHAINS +: MATCH_CHAINS])
  );

  acl_match u_match2 (
    .clk           (clk),
    .rst_n         (match_rst_n[2]),
    .hdr_valid     (issue_valid),
    .hdr_data      (issue_data),
    .res_valid     (res_valid[2]),
    .res_hit       (res_hit[2]),
    .res_index     (res_index[2]),
    .res_action    (res_action[2]),
    .upd_valid     (upd_valid[2]),
    .upd_index     (upd_index[23:16]),
    .flip_valid    (flip_valid[2]),
    .flip_kind     (flip_kind[5:4]),
    .flip_index    (flip_index[23:16]),
    .flip_epoch    (flip_epoch[2]),
    .cfg_in_valid  (cfg_in_valid[2]),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid[2]),
    .cfg_out_data  (cfg_out_data[11:8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[MATCH_SCAN_BASE + 2*MATCH_CHAINS +: MATCH_CHAINS]),
    .scan_out      (scan_out[MATCH_SCAN_BASE + 2*MATCH_CHAINS +: MATCH_CHAINS])
  );

  acl_match u_match3 (
    .clk           (clk),
    .rst_n         (match_rst_n[3]),
    .hdr_valid     (issue_valid),
    .hdr_data      (issue_data),
    .res_valid     (res_valid[3]),
    .res_hit       (res_hit[3]),
    .res_index     (res_index[3]),
    .res_action    (res_action[3]),
    .upd_valid     (upd_valid[3]),
    .upd_index     (upd_index[31:24]),
    .flip_valid    (flip_valid[3]),
    .flip_kind     (flip_kind[7:6]),
    .flip_index    (flip_index[31:24]),
    .flip_epoch    (flip_epoch[3]),
    .cfg_in_valid  (cfg_in_valid[3]),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid[3]),
    .cfg_out_data  (cfg_out_data[15:12]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[MATCH_SCAN_BASE + 3*MATCH_CHAINS +: MATCH_CHAINS]),
    .scan_out      (scan_out[MATCH_SCAN_BASE + 3*MATCH_CHAINS +: MATCH_CHAINS])
  );

  acl_counter u_counter (
    .clk           (clk),
    .rst_n         (counter_rst_n),
    .upd_valid     (upd_valid),
    .upd_index     (upd_index),
    .upd_len       (upd_len),
    .upd_stall     (upd_stall),
    .tick          (tick_q),
    .cfg_window    (window),
    .flip_valid    (flip_valid),
    .flip_kind     (flip_kind),
    .flip_index    (flip_index),
    .flip_epoch    (flip_epoch),
    .res_in_valid  ({res_valid[2], res_valid[0]}),
    .res_in_hit    ({res_hit[2], res_hit[0]}),
    .res_in_index  ({res_index[2], res_index[0]}),
    .res_in_action ({res_action[2], res_action[0]}),
    .res_out_valid (west_valid),
    .res_out_hit   (west_hit),
    .res_out_index (west_index),
    .res_out_action(west_action),
    .cfg_in_valid  (cfg_in_valid[STAGES]),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid[STAGES]),
    .cfg_out_data  (cfg_out_data[4*STAGES +: 4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[COUNTER_SCAN_BASE +: COUNTER_CHAINS]),
    .scan_out      (scan_out[COUNTER_SCAN_BASE +: COUNTER_CHAINS])
  );

  top_merge u_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .west_valid     (west_valid[0]),
    .west_hit       (west_hit),
    .west_index     (west_index),
    .west_action    (west_action),
    .east_hit       ({res_hit[3], res_hit[1]}),
    .east_index     ({res_index[3], res_index[1]}),
    .east_action    ({res_action[3], res_action[1]}),
    .default_action (default_action),
    .act_valid      (act_valid),
    .act_action     (act_action),
    .act_hit        (act_hit),
    .act_index      (act_index)
  );

  // register ring
  top_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .rst_n           (ring_domain_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sof     (ring_in_sof),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sof    (ring_out_sof),
    .ring_out_data   (ring_out_data),
    .request_valid   (node_request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_tag     (request_tag),
    .request_taken   (node_taken),
    .response_valid  (node_response),
    .core_reset      (node_core_reset),
    .response_status (response_status),
    .response_data   (response_data),
    .response_tag    (response_tag)
  );

  top_ring_crossing u_ring_crossing (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .node_request      (node_request),
    .node_taken        (node_taken),
    .node_response     (node_response),
    .node_core_reset   (node_core_reset),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hub_ring_reset    (hub_ring_reset),
    .hub_request       (hub_request),
    .hub_take          (hub_take),
    .hub_send          (hub_send),
    .hub_response_busy (hub_response_busy)
  );

  top_config_hub u_config_hub (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (hub_request),
    .request_take    (hub_take),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_tag     (request_tag),
    .ring_reset      (hub_ring_reset),
    .response_send   (hub_send),
    .response_busy   (hub_response_busy),
    .response_status (response_status),
    .response_data   (response_data),
    .response_tag    (response_tag),
    .default_action  (default_action),
    .window          (window),
    .bubble_req      (bubble_req),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_data     (cfg_in_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_data    (cfg_out_data)
  );

endmodule
