module top_config_hub
  import acl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   request_valid,
  output logic                   request_take,
  input  logic                   request_write,
  input  logic [15:0]            request_address,
  input  logic [63:0]            request_data,
  input  logic [7:0]             request_tag,
  input  logic                   ring_reset,
  output logic                   response_send,
  input  logic                   response_busy,
  output logic [1:0]             response_status,
  output logic [63:0]            response_data,
  output logic [7:0]             response_tag,
  output logic [ACTION_BITS-1:0] default_action,
  output logic [15:0]            window,
  output logic                   bubble_req,
  output logic [4:0]             cfg_in_valid,
  output logic [3:0]             cfg_in_data,
  input  logic [4:0]             cfg_out_valid,
  input  logic [19:0]            cfg_out_data
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  typedef enum logic [1:0] {
    HUB_IDLE,
    HUB_TAKE,
    HUB_WAIT,
    HUB_RESPOND
  } hub_state_t;

  hub_state_t  state;
  logic        dropped;

  // request decode, registered when the request is taken
  logic        send;
  logic        local_take;
  logic        write_default;
  logic        write_window;
  logic        read_default;
  logic        read_window;
  logic [1:0]  local_status;
  logic [4:0]  port_select;
  logic        bubble_needed;

  logic [2:0]  target;
  logic [12:0] offset;
  logic        target_local;
  logic        target_port;
  logic [4:0]  target_select;
  logic        local_default;
  logic        local_window;

  logic        tx_busy;
  logic        tx_valid;
  logic        rx_valid;
  logic [3:0]  rx_data;
  logic        rx_valid_q;
  logic [3:0]  rx_data_q;
  logic        rx_word_valid;
  logic [67:0] rx_word;

  // address decode: 0 hub, 1..4 match stages, 5 counter, 6..7 bad;
  // the ring node holds the request stable until its response
  assign target = request_address[15:13];
  assign offset = request_address[12:0];
  assign target_local = (target == 3'd0);
  assign target_port = (target != 3'd0) && (target <= 3'd5);
  assign local_default = target_local && (offset == 13'h0000);
  assign local_window = target_local && (offset == 13'h0001);

  always_comb begin
    target_select = '0;
    for (int p = 0; p < 5; p++) begin
      if (target == 3'(p + 1)) begin
        target_select[p] = 1'b1;
      end
    end
  end

  assign request_take = (state == HUB_IDLE) && request_valid;
  assign response_send = (state == HUB_RESPOND) && !ring_reset && !dropped && !response_busy;

  // one request at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUB_IDLE;
    end else begin
      case (state)
        HUB_IDLE: begin
          if (request_take) begin
            state <= HUB_TAKE;
          end
        end
        HUB_TAKE: begin
          state <= send ? HUB_WAIT : HUB_RESPOND;
        end
        HUB_WAIT: begin
          if (rx_word_valid) begin
            state <= (dropped || ring_reset) ? HUB_IDLE : HUB_RESPOND;
          end
        end
        HUB_RESPOND: begin
          if (ring_reset || dropped || !response_busy) begin
            state <= HUB_IDLE;
          end
        end
        default: begin
          state <= HUB_IDLE;
        end
      endcase
    end
  end

  // a response owed to a node that was reset is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (request_take) begin
      dropped <= 1'b0;
    end else if (ring_reset) begin
      dropped <= 1'b1;
    end
  end

  // one-cycle actions of the take
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
      local_take <= 1'b0;
      write_default <= 1'b0;
      write_window <= 1'b0;
    end else begin
      send <= request_take && target_port;
      local_take <= request_take && !target_port;
      write_default <= request_take && local_default && request_write;
      write_window <= request_take && local_window && request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_select <= '0;
    end else if (request_take) begin
      port_select <= target_select;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      read_default <= local_default && !request_write;
      read_window <= local_window && !request_write;
      local_status <= (local_default || local_window) ? STATUS_OK : STATUS_BAD_ADDRESS;
      bubble_needed <= (target != 3'd5) && !offset[12] && (offset[11] || offset[10]);
      response_tag <= request_tag;
    end
  end

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      default_action <= '0;
    end else if (write_default) begin
      default_action <= request_data[ACTION_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
    end else if (write_window) begin
      window <= request_data[15:0];
    end
  end

  // response held until the ring node has it
  always_ff @(posedge clk) begin
    if (local_take) begin
      response_status <= local_status;
      response_data <= ({64{read_default}} & {32'd0, default_action}) | ({64{read_window}} & {48'd0, window});
    end else if (rx_word_valid) begin
      response_status <= rx_word[65:64];
      response_data <= rx_word[63:0];
    end
  end

  // partition config ports, nibble serial
  cfg_tx #(
    .WIDTH (84)
  ) u_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .send      (send),
    .word      ({3'd0, request_write, 3'd0, offset, request_data}),
    .busy      (tx_busy),
    .out_valid (tx_valid),
    .out_data  (cfg_in_data)
  );

  assign cfg_in_valid = {5{tx_valid}} & port_select;

  always_comb begin
    rx_valid = 1'b0;
    rx_data = '0;
    for (int p = 0; p < 5; p++) begin
      if (port_select[p]) begin
        rx_valid = cfg_out_valid[p];
        rx_data = cfg_out_data[4*p +: 4];
      end
    end
  end

  // response input register, the partitions' config pins are far from the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q <= rx_data;
  end

  cfg_rx #(
    .WIDTH (68)
  ) u_rx (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (rx_valid_q),
    .in_data    (rx_data_q),
    .word_valid (rx_word_valid),
    .word       (rx_word)
  );

  // bubbles once the request is at the match stage, until its response starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_req <= 1'b0;
    end else begin
      bubble_req <= (state == HUB_WAIT) && bubble_needed && !tx_busy && !rx_valid && !rx_valid_q;
    end
  end

endmodule
