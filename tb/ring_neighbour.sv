module ring_neighbour #(
  parameter int SEED = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic        out_sof,
  output logic [15:0] out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LONGEST = 6;

  logic [16:0] bypass [$];
  logic [63:0] registers [16];
  logic [15:0] request [$];
  logic [16:0] response [$];
  logic [31:0] lfsr;
  bit in_frame;
  bit taking;
  bit discard;
  bit forward_open;
  bit outstanding;
  int wait_cycles;
  int sending;
  int overflows;

  initial begin
    out_valid = 0;
    out_sof = 0;
    out_data = '0;
    lfsr = 32'(SEED) * 32'h9e37_79b9 + 32'h1;
    in_frame = 0;
    taking = 0;
    discard = 0;
    forward_open = 0;
    outstanding = 0;
    wait_cycles = 0;
    sending = 0;
    overflows = 0;
    for (int i = 0; i < 16; i++) registers[i] = 64'(SEED) << 32 | 64'(i);
  end

  function automatic int random_delay();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return int'(lfsr[3:0]);
  endfunction

  // a taken request is answered once its last flit is in
  function automatic void answer();
    bit write;
    bit [7:0] tag;
    bit [63:0] data;
    write = request[0][11:10] == 2'd1;
    tag = request[0][7:0];
    if (write) begin
      registers[request[1][3:0]] = {request[2], request[3], request[4], request[5]};
      data = '0;
    end else begin
      data = registers[request[1][3:0]];
    end
    response.delete();
    response.push_back({1'b1, 4'b0, 2'b10, 2'b00, tag});
    response.push_back({1'b0, data[63:48]});
    response.push_back({1'b0, data[47:32]});
    response.push_back({1'b0, data[31:16]});
    response.push_back({1'b0, data[15:0]});
    outstanding = 1;
    wait_cycles = random_delay();
  endfunction

  always @(posedge clk) begin
    bit between;
    if (!rst_n) begin
      bypass.delete();
      request.delete();
      response.delete();
      in_frame = 0;
      taking = 0;
      discard = 1;
      forward_open = 0;
      outstanding = 0;
      sending = 0;
      out_valid <= 0;
      out_sof <= 0;
    end else begin
      between = bypass.size() == 0 && !forward_open;

      // input side
      if (in_valid) begin
        if (in_sof) begin
          discard = 0;
          in_frame = 1;
          forward_open = 0;
          if (in_data[11:10] <= 2'd1 && in_data[15:12] == 0) begin
            taking = 1;
            request.delete();
            request.push_back(in_data);
            if (outstanding || sending > 0) taking = 0;
          end else begin
            taking = 0;
            forward_open = 1;
            if (in_data[11:10] <= 2'd1) bypass.push_back({1'b1, in_data[15:12] - 4'd1, in_data[11:0]});
            else bypass.push_back({1'b1, in_data});
          end
          if (taking == 0 && in_data[11:10] <= 2'd1 && in_data[15:12] == 0) discard = 1;
        end else if (in_frame && !discard) begin
          if (taking) request.push_back(in_data);
          else bypass.push_back({1'b0, in_data});
        end
        if (taking && request.size() == (request[0][11:10] == 2'd1 ? 6 : 2)) begin
          answer();
          taking = 0;
          discard = 1;
        end
      end else begin
        in_frame = 0;
        taking = 0;
        forward_open = 0;
      end
      if (bypass.size() > LONGEST) overflows++;

      // output side: a response starts only between frames with the bypass empty
      if (outstanding && wait_cycles > 0) wait_cycles--;
      if (sending == 0 && outstanding && wait_cycles == 0 && between && !(in_valid && !in_sof && forward_open)) begin
        sending = 5;
        outstanding = 0;
      end
      if (sending > 0) begin
        {out_sof, out_data} <= response.pop_front();
        out_valid <= 1;
        sending--;
      end else if (bypass.size() > 0) begin
        {out_sof, out_data} <= bypass.pop_front();
        out_valid <= 1;
      end else begin
        out_valid <= 0;
        out_sof <= 0;
        out_data <= 16'(lfsr);
      end
    end
  end

endmodule
