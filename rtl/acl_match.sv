module acl_match
  import acl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hdr_valid,
  input  logic [HDR_BITS-1:0]       hdr_data,
  output logic                      res_valid,
  output logic                      res_hit,
  output logic [INDEX_BITS-1:0]     res_index,
  output logic [ACTION_BITS-1:0]    res_action,
  output logic                      upd_valid,
  output logic [INDEX_BITS-1:0]     upd_index,
  input  logic                      flip_valid,
  input  logic [1:0]                flip_kind,
  input  logic [INDEX_BITS-1:0]     flip_index,
  input  logic                      flip_epoch,
  input  logic                      cfg_in_valid,
  input  logic [3:0]                cfg_in_data,
  output logic                      cfg_out_valid,
  output logic [3:0]                cfg_out_data,
  input  logic                      scan_en,
  input  logic [MATCH_CHAINS-1:0]   scan_in,
  output logic [MATCH_CHAINS-1:0]   scan_out
);

  logic [FIELDS-1:0][OFFSET_BITS-1:0]   profile;
  logic [RULES-1:0]                     rule_enable;
  logic [255:0]                         staging;
  logic                                 commit_request;
  logic [3:0]                           commit_field;
  logic [FIELD_BITS-1:0]                commit_word;
  logic                                 commit_taken;
  logic                                 access_request;
  logic                                 access_write;
  logic [INDEX_BITS-1:0]                access_rule;
  logic [63:0]                          access_data;
  logic                                 access_taken;
  logic                                 access_done;
  logic [63:0]                          access_read_data;
  logic                                 key_valid;
  logic [FIELDS-1:0]                    key_enable;
  logic [FIELDS-1:0]                    key_write;
  logic [FIELDS-1:0][FIELD_BITS-1:0]    key;
  logic [FIELDS-1:0][255:0]             field_word;
  logic                                 match_valid;
  logic [RULES-1:0]                     match;
  logic                                 slot_valid;
  logic                                 winner_hit;
  logic [INDEX_BITS-1:0]                winner_index;
  logic [INDEX_BITS-1:0]                lookup_index;
  logic                                 burst_flag;

  // scan chains are stitched after floorplan
  assign scan_out = '0;

  match_cfg_node u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_data     (cfg_out_data),
    .profile          (profile),
    .rule_enable      (rule_enable),
    .staging          (staging),
    .commit_request   (commit_request),
    .commit_field     (commit_field),
    .commit_word      (commit_word),
    .commit_taken     (commit_taken),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_rule      (access_rule),
    .access_data      (access_data),
    .access_taken     (access_taken),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  match_key_extract u_key (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_valid     (hdr_valid),
    .hdr_data      (hdr_data),
    .profile       (profile),
    .write_request (commit_request),
    .write_field   (commit_field),
    .write_word    (commit_word),
    .write_taken   (commit_taken),
    .key_valid     (key_valid),
    .key_enable    (key_enable),
    .key_write     (key_write),
    .key           (key)
  );

  match_field_array u_fields (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (key_enable),
    .write      (key_write),
    .address    (key),
    .write_data (staging),
    .read_data  (field_word)
  );

  match_and_tree u_and (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .field_word  (field_word),
    .rule_enable (rule_enable),
    .match_valid (match_valid),
    .match       (match)
  );

  match_priority_encoder u_encoder (
    .clk          (clk),
    .rst_n        (rst_n),
    .match_valid  (match_valid),
    .match        (match),
    .slot_valid   (slot_valid),
    .winner_hit   (winner_hit),
    .winner_index (winner_index)
  );

  match_action u_action (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_valid       (slot_valid),
    .winner_hit       (winner_hit),
    .winner_index     (winner_index),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_rule      (access_rule),
    .access_data      (access_data),
    .access_taken     (access_taken),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .lookup_index     (lookup_index),
    .burst_flag       (burst_flag),
    .upd_valid        (upd_valid),
    .upd_index        (upd_index),
    .res_valid        (res_valid),
    .res_hit          (res_hit),
    .res_index        (res_index),
    .res_action       (res_action)
  );

  match_burst_flags u_flags (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flip_valid (flip_valid),
    .flip_kind  (flip_kind),
    .flip_index (flip_index),
    .flip_epoch (flip_epoch),
    .read_index (lookup_index),
    .read_flag  (burst_flag)
  );

endmodule
