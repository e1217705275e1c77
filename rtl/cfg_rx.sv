module cfg_rx #(
  parameter int WIDTH = 84
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [3:0]       in_data,
  output logic             word_valid,
  output logic [WIDTH-1:0] word
);

  localparam int NIBBLES = WIDTH / 4;
  localparam int COUNT_BITS = $clog2(NIBBLES + 1);

  logic [COUNT_BITS-1:0] count;
  logic                  last;

  assign last = (count == COUNT_BITS'(NIBBLES - 1));

  // nibble count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_valid) begin
      if (last) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end else begin
      count <= '0;
    end
  end

  // shift in, msb first
  always_ff @(posedge clk) begin
    if (in_valid) begin
      word <= {word[WIDTH-5:0], in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid && last;
    end
  end

endmodule
