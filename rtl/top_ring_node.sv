module top_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  output logic [15:0] ring_out_data,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [63:0] request_data,
  output logic [7:0]  request_tag,
  input  logic        request_taken,
  input  logic        response_valid,
  input  logic        core_reset,
  input  logic [1:0]  response_status,
  input  logic [63:0] response_data,
  input  logic [7:0]  response_tag
);

  localparam int FIFO_DEPTH = 6;

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_REQUEST,
    NODE_WAIT,
    NODE_CHECK,
    NODE_RESPONSE,
    NODE_SEND
  } node_state_t;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_FORWARD,
    FRAME_TAKE,
    FRAME_DROP
  } frame_mode_t;

  node_state_t state;
  frame_mode_t mode;
  logic [2:0]  take_count;
  logic [1:0]  send_count;
  logic [1:0]  status;
  logic [63:0] payload;

  logic        in_start;
  logic        in_more;
  logic [3:0]  in_hops;
  logic        in_request;
  logic        in_for_node;
  logic        take_start;
  logic        take_flit;
  logic        take_last;
  logic        forward;
  logic [15:0] forward_data;
  logic        response_capture;
  logic        tag_match;
  logic        abort;

  logic [16:0] fifo [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_empty;
  logic [16:0] fifo_head;
  logic        push;
  logic        pop;
  logic        response_start;
  logic        sending;

  // flit decode
  assign in_start = ring_in_valid && ring_in_sof;
  assign in_more = ring_in_valid && !ring_in_sof;
  assign in_hops = ring_in_data[15:12];
  assign in_request = !ring_in_data[11];
  assign in_for_node = in_request && (in_hops == 4'd0);

  assign take_start = in_start && in_for_node && (state == NODE_IDLE);
  assign take_flit = in_more && (mode == FRAME_TAKE);
  assign take_last = take_flit && (((take_count == 3'd1) && !request_write) || (take_count == 3'd5));

  // requests passing through lose one hop
  assign forward = (in_start && !in_for_node) || (in_more && (mode == FRAME_FORWARD));
  assign forward_data = (in_start && in_request) ? {in_hops - 4'd1, ring_in_data[11:0]} : ring_in_data;

  // frame mode, a flit outside a started frame is dropped
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      mode <= FRAME_IDLE;
    end else if (!ring_in_valid) begin
      mode <= FRAME_IDLE;
    end else if (ring_in_sof) begin
      if (!in_for_node) begin
        mode <= FRAME_FORWARD;
      end else if (state == NODE_IDLE) begin
        mode <= FRAME_TAKE;
      end else begin
        mode <= FRAME_DROP;
      end
    end else if (take_last) begin
      mode <= FRAME_DROP;
    end
  end

  // request capture
  always_ff @(posedge ring_clk) begin
    if (take_start) begin
      take_count <= 3'd1;
    end else if (take_flit) begin
      take_count <= take_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_start) begin
      request_tag <= ring_in_data[7:0];
      request_write <= ring_in_data[10];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_flit && (take_count == 3'd1)) begin
      request_address <= ring_in_data;
    end
  end

  // the acknowledge and the response can reach this domain on the same edge;
  // the tag is checked a cycle later to keep the crossing paths short;
  // a core reset event answers with status 1 unless a matching response came before it
  assign response_capture = response_valid && ((state == NODE_WAIT) || ((state == NODE_REQUEST) && request_taken));
  assign abort = core_reset && ((state == NODE_REQUEST) || (state == NODE_WAIT) || ((state == NODE_CHECK) && !tag_match));

  always_ff @(posedge ring_clk) begin
    if (response_capture) begin
      tag_match <= (response_tag == request_tag);
    end
  end

  // request data, then response data
  always_ff @(posedge ring_clk) begin
    if (take_flit && (take_count != 3'd1)) begin
      payload <= {payload[47:0], ring_in_data};
    end else if (abort) begin
      payload <= '0;
    end else if (response_capture) begin
      payload <= response_data;
    end else if (sending) begin
      payload <= {payload[47:0], 16'd0};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (abort) begin
      status <= 2'd1;
    end else if (response_capture) begin
      status <= response_status;
    end
  end

  assign request_valid = (state == NODE_REQUEST);
  assign request_data = payload;

  // request life
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= NODE_IDLE;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (take_last) begin
            state <= NODE_REQUEST;
          end
        end
        NODE_REQUEST: begin
          if (abort) begin
            state <= NODE_RESPONSE;
          end else if (response_capture) begin
            state <= NODE_CHECK;
          end else if (request_taken) begin
            state <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (abort) begin
            state <= NODE_RESPONSE;
          end else if (response_capture) begin
            state <= NODE_CHECK;
          end
        end
        NODE_CHECK: begin
          if (tag_match || abort) begin
            state <= NODE_RESPONSE;
          end else begin
            state <= NODE_WAIT;
          end
        end
        NODE_RESPONSE: begin
          if (response_start) begin
            state <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          if (send_count == 2'd3) begin
            state <= NODE_IDLE;
          end
        end
        default: begin
          state <= NODE_IDLE;
        end
      endcase
    end
  end

  // a response starts between frames with the bypass fifo empty
  assign fifo_empty = (fifo_count == 3'd0);
  assign response_start = (state == NODE_RESPONSE) && fifo_empty && !(in_more && (mode == FRAME_FORWARD));
  assign sending = (state == NODE_SEND);
  assign push = forward && (response_start || sending || !fifo_empty);
  assign pop = !fifo_empty && !sending;

  always_ff @(posedge ring_clk) begin
    if (response_start) begin
      send_count <= 2'd0;
    end else if (sending) begin
      send_count <= send_count + 2'd1;
    end
  end

  // bypass fifo
  always_ff @(posedge ring_clk) begin
    if (push) begin
      fifo[fifo_write] <= {ring_in_sof, forward_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (push) begin
        fifo_write <= (fifo_write == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= (fifo_read == 3'(FIFO_DEPTH - 1)) ? 3'd0 : fifo_read + 3'd1;
      end
      if (push && !pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (pop && !push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  always_comb begin
    fifo_head = fifo[0];
    for (int i = 1; i < FIFO_DEPTH; i++) begin
      if (fifo_read == 3'(i)) begin
        fifo_head = fifo[i];
      end
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof <= 1'b0;
    end else if (response_start) begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= 1'b1;
    end else if (sending) begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= 1'b0;
    end else if (!fifo_empty) begin
      ring_out_valid <= 1'b1;
      ring_out_sof <= fifo_head[16];
    end else begin
      ring_out_valid <= forward;
      ring_out_sof <= ring_in_sof && forward;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_start) begin
      ring_out_data <= {4'd0, 2'b10, status, request_tag};
    end else if (sending) begin
      ring_out_data <= payload[63:48];
    end else if (!fifo_empty) begin
      ring_out_data <= fifo_head[15:0];
    end else begin
      ring_out_data <= forward_data;
    end
  end

endmodule
