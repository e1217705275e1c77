module top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_rst_n,
  output logic [3:0] match_rst_n,
  output logic       counter_rst_n,
  output logic       ring_domain_rst_n
);

  logic core_rst_n_sync;

  // core reset synchronizer
  sync_ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  // registered reset per partition and for the top
  always_ff @(posedge clk) begin
    core_rst_n <= core_rst_n_sync;
    match_rst_n <= {4{core_rst_n_sync}};
    counter_rst_n <= core_rst_n_sync;
  end

  // ring reset synchronizer
  sync_ff u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_domain_rst_n)
  );

endmodule
