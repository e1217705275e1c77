module acl_counter
  import acl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // updates from the match partitions
  input  logic [STAGES-1:0]                 upd_valid,
  input  logic [STAGES*INDEX_BITS-1:0]      upd_index,
  input  logic [LEN_BITS-1:0]               upd_len,
  output logic                              upd_stall,

  // window
  input  logic                              tick,
  input  logic [15:0]                       cfg_window,

  // flips to the match partitions
  output logic [STAGES-1:0]                 flip_valid,
  output logic [2*STAGES-1:0]               flip_kind,
  output logic [STAGES*INDEX_BITS-1:0]      flip_index,
  output logic [STAGES-1:0]                 flip_epoch,

  // result feedthrough for u_match0 and u_match2
  input  logic [1:0]                        res_in_valid,
  input  logic [1:0]                        res_in_hit,
  input  logic [2*INDEX_BITS-1:0]           res_in_index,
  input  logic [2*ACTION_BITS-1:0]          res_in_action,
  output logic [1:0]                        res_out_valid,
  output logic [1:0]                        res_out_hit,
  output logic [2*INDEX_BITS-1:0]           res_out_index,
  output logic [2*ACTION_BITS-1:0]          res_out_action,

  // config port
  input  logic                              cfg_in_valid,
  input  logic [3:0]                        cfg_in_data,
  output logic                              cfg_out_valid,
  output logic [3:0]                        cfg_out_data,

  // scan
  input  logic                              scan_en,
  input  logic [COUNTER_CHAINS-1:0]         scan_in,
  output logic [COUNTER_CHAINS-1:0]         scan_out
);

  localparam int FLIP_DEPTH = 16;
  localparam int FLIP_FREE_MIN = 8;

  logic [STAGES-1:0]            update_valid;
  logic [STAGES*INDEX_BITS-1:0] update_index;
  logic [LEN_BITS-1:0]          update_len;

  logic                         closing;
  logic                         close;
  logic                         epoch;
  logic [BANKS-1:0]             bank_close;
  logic [BANKS-1:0]             bank_hold;
  logic                         walking;
  logic [ENTRY_BITS-1:0]        walk_entry;
  logic                         hold;

  logic                         config_issue;
  logic [2:0]                   config_bank;
  logic [22:0]                  config_data;
  logic [31:0]                  threshold;
  logic                         config_done;
  logic [63:0]                  config_counter;
  logic [63:0]                  config_burst;
  logic [STAGES-1:0]            clear_sent;

  logic [BANKS-1:0][STAGES:0]        arrive_valid;
  logic [BANKS-1:0][STAGES:0][22:0]  arrive_data;
  logic [BANKS-1:0]                  queue_stall_next;
  logic [BANKS-1:0][STAGES-1:0]      issue_reserve;
  logic [BANKS-1:0][STAGES-1:0]      compute_reserve;
  logic [BANKS-1:0][STAGES-1:0]      result_reserve;
  logic [BANKS-1:0][STAGES-1:0]      message_valid;
  logic [BANKS-1:0][10:0]            message;
  logic [BANKS-1:0]                  result_config;
  logic [BANKS-1:0][63:0]            result_counter;
  logic [BANKS-1:0][63:0]            result_burst;

  logic [STAGES-1:0][BANKS:0]        flip_arrive_valid;
  logic [STAGES-1:0][BANKS:0][10:0]  flip_arrive_data;
  logic [STAGES-1:0]                 flip_out_valid;
  logic [STAGES-1:0][10:0]           flip_out_data;
  logic [STAGES-1:0][4:0]            flip_count;
  logic [STAGES-1:0]                 flip_full;

  assign scan_out = '0;

  // result feedthrough
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_out_valid <= '0;
    end else begin
      res_out_valid <= res_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_out_hit <= res_in_hit;
    res_out_index <= res_in_index;
    res_out_action <= res_in_action;
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= '0;
    end else begin
      update_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_index <= upd_index;
    update_len <= upd_len;
  end

  // crossbar: stage s spreads its rules over banks from 2s on
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < STAGES; s++) begin
        logic [INDEX_BITS-1:0] rule;
        rule = update_index[INDEX_BITS*s +: INDEX_BITS];
        arrive_valid[b][s] = update_valid[s] && ((rule[2:0] + 3'(2 * s)) == 3'(b));
        arrive_data[b][s] = {2'd0, 2'(s), rule[7:3], update_len};
      end
      arrive_valid[b][STAGES] = config_issue && (config_bank == 3'(b));
      arrive_data[b][STAGES] = config_data;
    end
  end

  // reset walk, one entry a cycle in every bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b1;
      walk_entry <= '0;
    end else if (walking && !hold) begin
      walk_entry <= walk_entry + 1'b1;
      if (walk_entry == ENTRY_BITS'(BANK_ENTRIES - 1)) begin
        walking <= 1'b0;
      end
    end
  end

  counter_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .tick       (tick),
    .cfg_window (cfg_window),
    .closing    (closing),
    .close      (close),
    .epoch      (epoch)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    counter_bank #(
      .BANK (b)
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .arrive_valid     (arrive_valid[b]),
      .arrive_data      (arrive_data[b]),
      .queue_stall_next (queue_stall_next[b]),
      .hold             (bank_hold[b]),
      .walking          (walking),
      .walk_entry       (walk_entry),
      .close            (bank_close[b]),
      .epoch            (epoch),
      .threshold_data   (threshold),
      .issue_reserve    (issue_reserve[b]),
      .compute_reserve  (compute_reserve[b]),
      .result_reserve   (result_reserve[b]),
      .message_valid    (message_valid[b]),
      .message          (message[b]),
      .result_config    (result_config[b]),
      .result_counter   (result_counter[b]),
      .result_burst     (result_burst[b])
    );
  end

  // queue stall, also through reset and the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_stall <= 1'b1;
    end else begin
      upd_stall <= walking || (|queue_stall_next);
    end
  end

  // flip queues: bank messages in bank order, then the close
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        flip_arrive_valid[s][b] = message_valid[b][s];
        flip_arrive_data[s][b] = message[b];
      end
      flip_arrive_valid[s][BANKS] = close;
      flip_arrive_data[s][BANKS] = {2'd2, 8'd0, !epoch};
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_flip
    counter_queue #(
      .WIDTH  (11),
      .WRITES (BANKS + 1),
      .LANES  (FLIP_DEPTH),
      .ROWS   (1)
    ) u_flip_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (flip_arrive_valid[s]),
      .in_data    (flip_arrive_data[s]),
      .out_ready  (1'b1),
      .out_valid  (flip_out_valid[s]),
      .out_data   (flip_out_data[s]),
      .count      (flip_count[s]),
      .level_next ()
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flip_valid[s] <= 1'b0;
      end else begin
        flip_valid[s] <= flip_out_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      flip_kind[2*s +: 2] <= flip_out_data[s][10:9];
      flip_index[INDEX_BITS*s +: INDEX_BITS] <= flip_out_data[s][8:1];
      flip_epoch[s] <= flip_out_data[s][0];
    end

    assign clear_sent[s] = flip_valid[s] && (flip_kind[2*s +: 2] == 2'd1);
  end

  // Every op that may queue a message holds a flip queue place from issue until its message is
  // queued. Issue stops while fewer than eight places may be free, so eight banks can never
  // overfill a queue. The count is taken before this cycle's messages and drain, so issue may
  // stop one place early.
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      logic [5:0] places;
      places = 6'(flip_count[s]);
      for (int b = 0; b < BANKS; b++) begin
        places = places + 6'(issue_reserve[b][s] && !hold) + 6'(compute_reserve[b][s])
                 + 6'(result_reserve[b][s]);
      end
      flip_full[s] = (places > 6'(FLIP_DEPTH - FLIP_FREE_MIN));
    end
  end

  // copies per bank for the fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      bank_hold <= '0;
      bank_close <= '0;
    end else begin
      hold <= |flip_full;
      bank_hold <= {BANKS{|flip_full}};
      bank_close <= {BANKS{closing}};
    end
  end

  // config node
  always_comb begin
    config_done = 1'b0;
    config_counter = '0;
    config_burst = '0;
    for (int b = 0; b < BANKS; b++) begin
      config_done = config_done | result_config[b];
      if (result_config[b]) begin
        config_counter = config_counter | result_counter[b];
        config_burst = config_burst | result_burst[b];
      end
    end
  end

  counter_cfg_node u_cfg_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .walking        (walking),
    .issue_valid    (config_issue),
    .issue_bank     (config_bank),
    .issue_data     (config_data),
    .threshold      (threshold),
    .result_config  (config_done),
    .result_counter (config_counter),
    .result_burst   (config_burst),
    .clear_sent     (clear_sent)
  );

endmodule
