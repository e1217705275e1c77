module match_cfg_node
  import acl_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 cfg_in_valid,
  input  logic [3:0]                           cfg_in_data,
  output logic                                 cfg_out_valid,
  output logic [3:0]                           cfg_out_data,
  output logic [FIELDS-1:0][OFFSET_BITS-1:0]   profile,
  output logic [RULES-1:0]                     rule_enable,
  output logic [255:0]                         staging,
  output logic                                 commit_request,
  output logic [3:0]                           commit_field,
  output logic [FIELD_BITS-1:0]                commit_word,
  input  logic                                 commit_taken,
  output logic                                 access_request,
  output logic                                 access_write,
  output logic [INDEX_BITS-1:0]                access_rule,
  output logic [63:0]                          access_data,
  input  logic                                 access_taken,
  input  logic                                 access_done,
  input  logic [63:0]                          access_read_data
);

  localparam int ENABLE_PIECES = (RULES + 63) / 64;

  logic                 request_valid;
  logic [83:0]          request;
  logic [3:0]           request_op;
  logic [15:0]          address;
  logic [63:0]          data;
  logic                 is_read;
  logic                 is_write;
  logic                 staging_hit;
  logic                 profile_hit;
  logic                 enable_hit;
  logic                 commit_hit;
  logic                 action_hit;
  logic                 register_hit;
  logic                 immediate;
  logic                 bad_request;
  logic [255:0]         enable_padded;
  logic [63:0]          register_data;
  logic [63:0]          response_data;
  logic                 response_send;
  logic [3:0]           response_status;
  logic                 response_busy;
  logic [3:0]           staging_enable;
  logic [3:0]           staging_clk;
  logic [FIELDS-1:0]    profile_enable;
  logic [FIELDS-1:0]    profile_clk;
  logic [ENABLE_PIECES-1:0] piece_enable;
  logic [ENABLE_PIECES-1:0] piece_clk;

  // request word {op, address, data}
  cfg_rx #(
    .WIDTH (84)
  ) u_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (cfg_in_valid),
    .in_data    (cfg_in_data),
    .word_valid (request_valid),
    .word       (request)
  );

  assign request_op = request[83:80];
  assign address = request[79:64];
  assign data = request[63:0];

  // address decode
  assign is_read = request_op == 4'd0;
  assign is_write = request_op == 4'd1;
  assign staging_hit = address[15:2] == 14'h0000;
  assign profile_hit = address[15:4] == 12'h001 && address[3:0] < 4'(FIELDS);
  assign enable_hit = address[15:2] == 14'h0008 && 32'(address[1:0]) < ENABLE_PIECES;
  assign commit_hit = is_write && address[15:10] == 6'h01 && address[9:6] < 4'(FIELDS);
  assign action_hit = address[15:8] == 8'h08 && 32'(address[7:0]) < RULES;
  assign register_hit = staging_hit || profile_hit || enable_hit;
  assign bad_request = !(is_read || is_write) || !(register_hit || commit_hit || action_hit);
  assign immediate = request_valid && (bad_request || register_hit);

  // staging register, four pieces
  for (genvar i = 0; i < 4; i++) begin : g_staging
    assign staging_enable[i] = request_valid && is_write && staging_hit && address[1:0] == 2'(i);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (staging_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (staging_clk[i])
    );

    logic [63:0] piece;

    always_ff @(posedge staging_clk[i]) begin
      piece <= data;
    end

    assign staging[i*64 +: 64] = piece;
  end

  // profiles
  for (genvar f = 0; f < FIELDS; f++) begin : g_profile
    assign profile_enable[f] = !rst_n || (request_valid && is_write && profile_hit && address[3:0] == 4'(f));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (profile_enable[f]),
      .test_enable (scan_en),
      .gated_clk   (profile_clk[f])
    );

    logic [OFFSET_BITS-1:0] offset;

    always_ff @(posedge profile_clk[f]) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= data[OFFSET_BITS-1:0];
      end
    end

    assign profile[f] = offset;
  end

  // rule enable, 64-rule pieces
  for (genvar i = 0; i < ENABLE_PIECES; i++) begin : g_enable
    localparam int LOW = i * 64;
    localparam int WIDTH = (RULES - LOW < 64) ? RULES - LOW : 64;

    assign piece_enable[i] = !rst_n || (request_valid && is_write && enable_hit && address[1:0] == 2'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (piece_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (piece_clk[i])
    );

    logic [WIDTH-1:0] piece;

    always_ff @(posedge piece_clk[i]) begin
      if (!rst_n) begin
        piece <= '0;
      end else begin
        piece <= data[WIDTH-1:0];
      end
    end

    assign rule_enable[LOW +: WIDTH] = piece;
  end

  // sram accesses wait for an empty slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      access_request <= 1'b0;
    end else begin
      if (request_valid && commit_hit) begin
        commit_request <= 1'b1;
      end else if (commit_taken) begin
        commit_request <= 1'b0;
      end
      if (request_valid && action_hit && (is_read || is_write)) begin
        access_request <= 1'b1;
      end else if (access_taken) begin
        access_request <= 1'b0;
      end
    end
  end

  // the request word holds until its response, one request being outstanding
  assign commit_field = address[9:6];
  assign commit_word = address[5:0];
  assign access_write = is_write;
  assign access_rule = address[7:0];
  assign access_data = data;

  // register read-back
  assign enable_padded = 256'(rule_enable);

  always_comb begin
    register_data = '0;
    if (staging_hit) begin
      register_data = staging[address[1:0]*64 +: 64];
    end else if (profile_hit) begin
      for (int f = 0; f < FIELDS; f++) begin
        if (address[3:0] == 4'(f)) begin
          register_data = 64'(profile[f]);
        end
      end
    end else if (enable_hit) begin
      register_data = enable_padded[address[1:0]*64 +: 64];
    end
  end

  // response
  assign response_send = immediate || commit_taken || access_done;
  assign response_status = (immediate && bad_request) ? 4'd2 : 4'd0;

  always_comb begin
    response_data = '0;
    if (immediate && is_read && !bad_request) begin
      response_data = register_data;
    end else if (access_done && !is_write) begin
      response_data = access_read_data;
    end
  end

  // the hub keeps one request outstanding, so a response never meets a busy sender
  response_free: assert property (@(posedge clk) disable iff (!rst_n) response_send |-> !response_busy);

  cfg_tx #(
    .WIDTH (68)
  ) u_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .send      (response_send),
    .word      ({response_status, response_data}),
    .busy      (response_busy),
    .out_valid (cfg_out_valid),
    .out_data  (cfg_out_data)
  );

endmodule
