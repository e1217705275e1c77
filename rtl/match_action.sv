module match_action
  import acl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      slot_valid,
  input  logic                      winner_hit,
  input  logic [INDEX_BITS-1:0]     winner_index,
  input  logic                      access_request,
  input  logic                      access_write,
  input  logic [INDEX_BITS-1:0]     access_rule,
  input  logic [63:0]               access_data,
  output logic                      access_taken,
  output logic                      access_done,
  output logic [63:0]               access_read_data,
  output logic [INDEX_BITS-1:0]     lookup_index,
  input  logic                      burst_flag,
  output logic                      upd_valid,
  output logic [INDEX_BITS-1:0]     upd_index,
  output logic                      res_valid,
  output logic                      res_hit,
  output logic [INDEX_BITS-1:0]     res_index,
  output logic [ACTION_BITS-1:0]    res_action
);

  logic          lookup_valid;
  logic          lookup_hit;
  logic          sram_enable;
  logic          sram_write;
  logic          access_cycle;
  logic          result_valid;
  logic [63:0]   action_word;

  // a pending action access takes the first empty slot
  assign access_taken = access_request && !slot_valid;

  // winner register, drives the action sram address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_hit <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      access_cycle <= 1'b0;
    end else begin
      lookup_valid <= slot_valid;
      lookup_hit <= winner_hit;
      sram_enable <= winner_hit || access_taken;
      sram_write <= access_taken && access_write;
      access_cycle <= access_taken;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index <= access_taken ? access_rule : winner_index;
  end

  sram_256x64 u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (sram_enable),
    .we          (sram_write),
    .addr        (lookup_index),
    .wdata       (access_data),
    .rdata       (action_word)
  );

  assign access_read_data = action_word;

  // update register, beside the action read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      upd_valid <= 1'b0;
      access_done <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
      upd_valid <= lookup_hit;
      access_done <= access_cycle;
    end
  end

  always_ff @(posedge clk) begin
    upd_index <= lookup_index;
  end

  // result register, burst or normal action
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
    end else begin
      res_valid <= result_valid;
      res_hit <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!upd_valid) begin
      res_index <= '0;
      res_action <= '0;
    end else begin
      res_index <= upd_index;
      res_action <= burst_flag ? action_word[63:32] : action_word[31:0];
    end
  end

endmodule
