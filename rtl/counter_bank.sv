module counter_bank
  import acl_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // crossbar arrivals: four updates, then a config op
  input  logic [STAGES:0]              arrive_valid,
  input  logic [STAGES:0][22:0]        arrive_data,
  output logic                         queue_stall_next,

  // control
  input  logic                         hold,
  input  logic                         walking,
  input  logic [ENTRY_BITS-1:0]        walk_entry,
  input  logic                         close,
  input  logic                         epoch,
  input  logic [31:0]                  threshold_data,

  // flip queue reservations per stage
  output logic [STAGES-1:0]            issue_reserve,
  output logic [STAGES-1:0]            compute_reserve,
  output logic [STAGES-1:0]            result_reserve,

  // result register
  output logic [STAGES-1:0]            message_valid,
  output logic [10:0]                  message,
  output logic                         result_config,
  output logic [63:0]                  result_counter,
  output logic [63:0]                  result_burst
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd3;

  logic                  queue_valid;
  logic [22:0]           queue_data;
  logic                  queue_ready;
  logic                  advance;

  // issue register
  logic                  issue_valid;
  logic                  issue_walk;
  logic [1:0]            issue_kind;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [LEN_BITS-1:0]   issue_len;

  // compute register
  logic                  compute_valid;
  logic                  compute_walk;
  logic [1:0]            compute_kind;
  logic [ENTRY_BITS-1:0] compute_entry;
  logic [LEN_BITS-1:0]   compute_len;
  logic                  forward_new;
  logic                  forward_old;
  logic                  compute_updated;

  // result and write-in-progress registers
  logic                  result_valid;
  logic [1:0]            result_kind;
  logic                  result_walk;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [63:0]           write_counter;
  logic [63:0]           write_burst;

  logic [BANK_ENTRIES-1:0] updated;
  logic [63:0]           read_counter;
  logic [63:0]           read_burst;

  counter_queue #(
    .WIDTH  (23),
    .WRITES (STAGES + 1),
    .LANES  (6),
    .ROWS   (QUEUE_DEPTH / 6),
    .LEVEL  (STALL_LEVEL)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (arrive_valid),
    .in_data    (arrive_data),
    .out_ready  (queue_ready),
    .out_valid  (queue_valid),
    .out_data   (queue_data),
    .count      (),
    .level_next (queue_stall_next)
  );

  assign advance = !hold;
  assign queue_ready = advance && !walking;

  // bank issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= walking || queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (walking) begin
        issue_walk <= 1'b1;
        issue_kind <= KIND_CLEAR;
        issue_entry <= walk_entry;
        issue_len <= '0;
      end else begin
        issue_walk <= 1'b0;
        issue_kind <= queue_data[22:21];
        issue_entry <= queue_data[20:14];
        issue_len <= queue_data[13:0];
      end
    end
  end

  // update, threshold write and clear may queue a message
  for (genvar s = 0; s < STAGES; s++) begin : g_reserve
    assign issue_reserve[s] = issue_valid && !issue_walk && (issue_kind != KIND_READ)
                              && (issue_entry[6:5] == 2'(s));
    assign compute_reserve[s] = compute_valid && !compute_walk && (compute_kind != KIND_READ)
                                && (compute_entry[6:5] == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_reserve <= '0;
    end else begin
      result_reserve <= compute_reserve;
    end
  end

  // counter and burst-state arrays
  sram_2p_128x64 u_counter_ram (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (issue_valid),
    .read_addr    (issue_entry),
    .read_data    (read_counter),
    .write_enable (result_valid),
    .write_addr   (result_entry),
    .write_data   (result_counter)
  );

  sram_2p_128x64 u_burst_ram (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (issue_valid),
    .read_addr    (issue_entry),
    .read_data    (read_burst),
    .write_enable (result_valid),
    .write_addr   (result_entry),
    .write_data   (result_burst)
  );

  // forwarding match and updated flag, decided at issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_valid <= 1'b0;
    end else begin
      compute_valid <= advance && issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    compute_walk <= issue_walk;
    compute_kind <= issue_kind;
    compute_entry <= issue_entry;
    compute_len <= issue_len;
    forward_new <= compute_valid && (compute_entry == issue_entry);
    forward_old <= result_valid && (result_entry == issue_entry);
    compute_updated <= !close && (updated[issue_entry] || (compute_valid && (compute_entry == issue_entry)));
  end

  // updated flags, cleared at every window close
  // No reset: the walk sets every flag, over entries it writes to the values a clear flag stands for.
  always_ff @(posedge clk) begin
    if (close) begin
      updated <= '0;
    end else if (compute_valid) begin
      updated[compute_entry] <= 1'b1;
    end
  end

  counter_rmw #(
    .BANK (BANK)
  ) u_rmw (
    .clk             (clk),
    .rst_n           (rst_n),
    .compute_valid   (compute_valid),
    .compute_walk    (compute_walk),
    .compute_kind    (compute_kind),
    .compute_entry   (compute_entry),
    .compute_len     (compute_len),
    .forward_new     (forward_new),
    .forward_old     (forward_old),
    .compute_updated (compute_updated),
    .epoch           (epoch),
    .threshold_data  (threshold_data),
    .read_counter    (read_counter),
    .read_burst      (read_burst),
    .write_counter   (write_counter),
    .write_burst     (write_burst),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .result_walk     (result_walk),
    .result_entry    (result_entry),
    .result_counter  (result_counter),
    .result_burst    (result_burst),
    .message_valid   (message_valid),
    .message         (message)
  );

  assign result_config = result_valid && !result_walk && (result_kind != KIND_UPDATE);

  // write in progress, the older forwarding source
  always_ff @(posedge clk) begin
    write_counter <= result_counter;
    write_burst <= result_burst;
  end

endmodule
