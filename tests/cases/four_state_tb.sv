module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import acl_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int CORE_SETTLE = 6;
  localparam int RING_SETTLE = 4;
  localparam int WALK_LIMIT = 2000;
  localparam int HEADERS = 40;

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

  always #0.5 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  // sampling windows open once each reset has reached its registers
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int   core_unknown = 0;
  int   ring_unknown = 0;
  int   core_samples = 0;
  int   ring_samples = 0;
  int   responses = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({hdr_ready, act_valid})) begin
        core_unknown++;
        if (core_unknown <= 10) begin
          $display("unknown at %0t: hdr_ready %b act_valid %b", $time, hdr_ready, act_valid);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown({ring_out_valid, ring_out_sof})) begin
        ring_unknown++;
        if (ring_unknown <= 10) begin
          $display("unknown at %0t: ring_out_valid %b ring_out_sof %b", $time, ring_out_valid, ring_out_sof);
        end
      end
      if (ring_out_valid === 1'b1 && ring_out_sof === 1'b1) begin
        responses++;
      end
    end
  end

  task automatic ring_flit(input logic sof, input logic [15:0] data);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_sof <= sof;
    ring_in_data <= data;
  endtask

  // reset both domains, then release
  initial begin
    fork
      begin
        repeat (CORE_SETTLE) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (RING_SETTLE) @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
  end

  // idle until the reset walk ends, then headers, ticks and one ring read
  initial begin
    int waited;
    wait (rst_n === 1'b1);
    waited = 0;
    while (hdr_ready !== 1'b1 && waited < WALK_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hdr_ready !== 1'b1) begin
      $error("hdr_ready still %b %0d cycles after reset", hdr_ready, WALK_LIMIT);
    end

    ring_flit(1'b1, 16'h0001);
    ring_flit(1'b0, 16'h0001);
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_sof <= 1'b0;

    for (int count = 0; count < HEADERS; count++) begin
      @(posedge clk);
      hdr_valid <= 1'b1;
      hdr_data <= {8{32'h5a3c_0f00 + count}};
      hdr_len <= LEN_BITS'(64 + count);
      tick <= count[2];
    end
    @(posedge clk);
    hdr_valid <= 1'b0;
    tick <= 1'b0;

    repeat (200) @(posedge clk);
    $display("four-state: %0d clk samples, %0d unknown; %0d ring samples, %0d unknown; %0d ring responses",
             core_samples, core_unknown, ring_samples, ring_unknown, responses);
    if (core_samples == 0 || ring_samples == 0) begin
      $error("no samples taken");
    end
    if (core_unknown != 0 || ring_unknown != 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
