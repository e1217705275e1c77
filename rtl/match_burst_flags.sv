module match_burst_flags
  import acl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    flip_valid,
  input  logic [1:0]              flip_kind,
  input  logic [INDEX_BITS-1:0]   flip_index,
  input  logic                    flip_epoch,
  input  logic [INDEX_BITS-1:0]   read_index,
  output logic                    read_flag
);

  localparam int GROUP_BITS = 8;
  localparam int GROUPS = (RULES + GROUP_BITS - 1) / GROUP_BITS;

  logic                   epoch;
  logic                   flip_set;
  logic                   flip_clear;
  logic                   flip_close;
  logic [RULES-1:0]       flag;
  logic [255:0]           flag_padded;
  logic [GROUPS-1:0]      group_enable;
  logic [GROUPS-1:0]      group_clk;

  // message decode; a flip from another epoch is dropped
  assign flip_set = flip_valid && flip_kind == 2'd0 && flip_epoch == epoch;
  assign flip_clear = flip_valid && flip_kind == 2'd1;
  assign flip_close = flip_valid && flip_kind == 2'd2;

  // own epoch, toggled by every close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (flip_close) begin
      epoch <= !epoch;
    end
  end

  // flags in gated groups of eight rules
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = !rst_n || flip_close || ((flip_set || flip_clear) && flip_index[7:3] == 5'(g));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar i = 0; i < GROUP_BITS; i++) begin : g_flag
      if (g * GROUP_BITS + i < RULES) begin : g_bit
        logic burst;

        always_ff @(posedge group_clk[g]) begin
          if (!rst_n || flip_close) begin
            burst <= 1'b0;
          end else if (flip_index[2:0] == 3'(i)) begin
            burst <= flip_set;
          end
        end

        assign flag[g*GROUP_BITS+i] = burst;
      end
    end
  end

  // winner flag, read beside the action sram
  assign flag_padded = 256'(flag);

  always_ff @(posedge clk) begin
    read_flag <= flag_padded[read_index];
  end

endmodule
