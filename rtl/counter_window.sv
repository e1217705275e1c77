module counter_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tick,
  input  logic [15:0] cfg_window,
  output logic        closing,
  output logic        close,
  output logic        epoch
);

  logic [15:0] window;
  logic        window_on;
  logic [15:0] window_last;
  logic [15:0] ticks;
  logic        at_last;

  // window length from the hub, registered at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      window_on <= 1'b0;
      window_last <= '0;
    end else begin
      window <= cfg_window;
      window_on <= (window != '0);
      window_last <= window - 16'd1;
    end
  end

  // The count is compared one tick ahead, so the tick pin only enables the close. A shortened
  // window closes at the next tick.
  assign closing = tick && window_on && at_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks <= '0;
      at_last <= 1'b0;
      close <= 1'b0;
    end else begin
      close <= closing;
      if (closing || !window_on) begin
        ticks <= '0;
        at_last <= (window_last == '0);
      end else if (tick) begin
        ticks <= ticks + 16'd1;
        at_last <= ((ticks + 16'd1) >= window_last);
      end else begin
        at_last <= (ticks >= window_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (close) begin
      epoch <= !epoch;
    end
  end

endmodule
