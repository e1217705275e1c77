module cfg_tx #(
  parameter int WIDTH = 68
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] word,
  output logic             busy,
  output logic             out_valid,
  output logic [3:0]       out_data
);

  localparam int NIBBLES = WIDTH / 4;
  localparam int COUNT_BITS = $clog2(NIBBLES + 1);

  logic [COUNT_BITS-1:0] remaining;
  logic [WIDTH-1:0]      shift;
  logic                  load;

  assign load = send && !busy;

  // load on send, then one nibble a cycle, msb first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      busy <= 1'b0;
    end else if (load) begin
      remaining <= COUNT_BITS'(NIBBLES);
      busy <= 1'b1;
    end else if (busy) begin
      remaining <= remaining - 1'b1;
      busy <= (remaining != COUNT_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      shift <= word;
    end else if (busy) begin
      shift <= {shift[WIDTH-5:0], 4'b0};
    end
  end

  // busy is a register, so the port is driven by one
  assign out_valid = busy;
  assign out_data = shift[WIDTH-1:WIDTH-4];

endmodule
