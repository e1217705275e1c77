`timescale 1ns/1ps
module idle_power_tb;

  import acl_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 0.37;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 3;

  // Edges from the release of rst_n to hdr_ready high: five to the registers behind the
  // synchronizer, its possible extra edge included, one for each bank entry of the walk, and one
  // each for upd_stall, the ingress stall and hdr_ready. hold stays low without traffic.
  int walk_bound = 5 + BANK_ENTRIES + 3;

  logic                         clk = 1'b0;
  logic                         ring_clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         ring_rst_n = 1'b0;
  logic                         hdr_valid = 1'b0;
  logic [HDR_BITS-1:0]          hdr_data = '0;
  logic [LEN_BITS-1:0]          hdr_len = '0;
  logic                         hdr_ready;
  logic                         act_valid;
  logic [ACTION_BITS-1:0]       act_action;
  logic [STAGES-1:0]            act_hit;
  logic [STAGES*INDEX_BITS-1:0] act_index;
  logic                         tick = 1'b0;
  logic                         ring_in_valid = 1'b0;
  logic                         ring_in_sof = 1'b0;
  logic [15:0]                  ring_in_data = '0;
  logic                         ring_out_valid;
  logic                         ring_out_sof;
  logic [15:0]                  ring_out_data;
  logic                         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;

  manas_acl dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ring reset, on its own clock
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  int window_cycles = 1200;
  bit window_open = 1'b0;
  int sram_changes = 0;
  int sram_watchers = 0;
  int walk_cycles = 0;
  int act_count = 0;
  int ring_count = 0;
  int unknown = 0;
  string vcd_file = "idle.vcd";
  real window_start;
  real window_end;

  // nothing may leave the design while it idles
  always @(negedge clk) begin
    if (rst_n && act_valid !== 1'b0) begin
      act_count++;
      if (act_count <= 5) $display("idle: act_valid %b at %0.3f ns", act_valid, $realtime);
    end
    if (hdr_ready === 1'b1 && $isunknown({hdr_ready, act_valid, act_action, act_hit, act_index})) unknown++;
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid !== 1'b0) ring_count++;
  end

  initial begin
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("walk_bound=%d", walk_bound));

    // core reset, then the walk
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (hdr_ready !== 1'b1) begin
      @(posedge clk);
      walk_cycles++;
      if (walk_cycles > walk_bound) begin
        $display("IDLE FAIL walk: hdr_ready not high %0d clk edges after the core reset (bound %0d)",
                 walk_cycles, walk_bound);
        $finish;
      end
    end
    $display("idle: walk ended %0d clk edges after the core reset (bound %0d)", walk_cycles, walk_bound);
    if (!ring_rst_n) begin
      $display("IDLE FAIL reset: ring reset still asserted");
      $finish;
    end
    if ($isunknown({hdr_ready, act_valid, ring_out_valid, ring_out_sof, scan_out})) begin
      $display("IDLE FAIL unknown: an output is unknown when the window opens");
      $finish;
    end

    // Activity window. Timing analysis takes a cell pin's activity from the file but not a net's,
    // so each level is dumped down to the pins of its cells.
    @(negedge clk);
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $dumpvars(2, dut.u_match0);
    $dumpvars(2, dut.u_match1);
    $dumpvars(2, dut.u_match2);
    $dumpvars(2, dut.u_match3);
    $dumpvars(2, dut.u_counter);
    window_open = 1'b1;
    repeat (window_cycles) @(negedge clk);
    window_open = 1'b0;
    window_end = $realtime;
    $dumpflush;

    $display("idle: window %0.3f ns to %0.3f ns, %0d clk cycles", window_start, window_end, window_cycles);
    $display("idle: %0d sram output changes in the window, %0d srams watched", sram_changes, sram_watchers);
    if (act_count || ring_count || unknown) begin
      $display("IDLE FAIL traffic: %0d act_valid, %0d ring_out_valid, %0d unknown samples", act_count,
               ring_count, unknown);
    end else if (sram_changes || !sram_watchers) begin
      $display("IDLE FAIL sram: outputs changed %0d times in the window, %0d srams watched", sram_changes,
               sram_watchers);
    end else begin
      $display("IDLE PASS %0d cycles", window_cycles);
    end
    $finish;
  end

endmodule

// Timing analysis does not carry activity through a macro output, so the logic behind the sram
// outputs is left without activity. That is exact only while the outputs hold still.
module idle_sram_watch #(
  parameter int WIDTH = 64
) (
  input logic [WIDTH-1:0] data
);

  initial idle_power_tb.sram_watchers++;

  always @(data) begin
    if (idle_power_tb.window_open) idle_power_tb.sram_changes++;
  end

endmodule

bind fakeram7_64x256 idle_sram_watch #(.WIDTH(256)) u_idle_watch (.data(rd_out));
bind fakeram_256x64 idle_sram_watch #(.WIDTH(64)) u_idle_watch (.data(rd_out));
bind fakeregfile_128x64 idle_sram_watch #(.WIDTH(64)) u_idle_watch (.data(rdata_out));
