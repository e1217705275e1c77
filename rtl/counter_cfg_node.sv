module counter_cfg_node
  import acl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_in_valid,
  input  logic [3:0]            cfg_in_data,
  output logic                  cfg_out_valid,
  output logic [3:0]            cfg_out_data,

  input  logic                  walking,

  // bank operation
  output logic                  issue_valid,
  output logic [2:0]            issue_bank,
  output logic [22:0]           issue_data,
  output logic [31:0]           threshold,

  // completion
  input  logic                  result_config,
  input  logic [63:0]           result_counter,
  input  logic [63:0]           result_burst,
  input  logic [STAGES-1:0]     clear_sent
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] BUSY = 2'd2;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd2;

  logic        request_valid;
  logic [83:0] request;
  logic [3:0]  request_op;
  logic [15:0] address;
  logic [2:0]  operation;
  logic [1:0]  stage;
  logic [7:0]  rule;
  logic        rule_ok;
  logic        address_ok;
  logic [1:0]  kind;
  logic [1:0]  state;
  logic        done;
  logic        send;
  logic [67:0] response;
  logic        tx_busy;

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

  // request fields stay in the receive register until the response
  assign request_op = request[83:80];
  assign address = request[79:64];
  assign operation = address[12:10];
  assign stage = address[9:8];
  assign rule = address[7:0];
  assign threshold = request[31:0];

  assign rule_ok = ({1'b0, rule} < 9'(RULES));
  assign address_ok = (address[15:13] == 3'd0) && rule_ok
                      && (((request_op == 4'd0) && (operation[2:1] == 2'b00))
                          || ((request_op == 4'd1) && (operation[2:1] == 2'b01)));

  // read counter and read burst both take a read slot
  assign kind = (operation == 3'd0) ? 2'd1 : operation[1:0];

  assign issue_valid = (state == WAITING) && !walking;
  assign issue_bank = rule[2:0] + {stage, 1'b0};
  assign issue_data = {kind, stage, rule[7:3], 14'd0};

  // a rule clear completes when its message leaves the flip queue
  assign done = (state == BUSY) && ((kind == 2'd3) ? clear_sent[stage] : result_config);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_valid && address_ok) begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (!walking) begin
            state <= BUSY;
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response
  always_comb begin
    send = 1'b0;
    response = {STATUS_BAD_ADDRESS, 64'd0};
    if ((state == IDLE) && request_valid && !address_ok) begin
      send = 1'b1;
    end else if (done) begin
      send = 1'b1;
      if (kind == 2'd1) begin
        response = {STATUS_OK, operation[0] ? result_burst : result_counter};
      end else begin
        response = {STATUS_OK, 64'd0};
      end
    end
  end

  cfg_tx #(
    .WIDTH (68)
  ) u_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .send      (send),
    .word      (response),
    .busy      (tx_busy),
    .out_valid (cfg_out_valid),
    .out_data  (cfg_out_data)
  );

endmodule
