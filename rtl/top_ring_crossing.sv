module top_ring_crossing (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic node_request,
  output logic node_taken,
  output logic node_response,
  output logic node_core_reset,
  input  logic clk,
  input  logic rst_n,
  output logic hub_ring_reset,
  output logic hub_request,
  input  logic hub_take,
  input  logic hub_send,
  output logic hub_response_busy
);

  // ring_clk side
  logic request;
  logic response_ack;
  logic core_event_ack;
  logic core_event_seen;
  logic request_ack_ring;
  logic response_req_ring;
  logic core_event_ring;

  // clk side
  logic request_ack;
  logic response_req;
  logic core_event;
  logic core_pending;
  logic core_event_ack_last;
  logic core_event_raise;
  logic request_clk;
  logic response_ack_clk;
  logic core_event_ack_clk;
  logic ring_rst_n_clk;

  // into ring_clk
  sync_ff u_request_ack_sync (
    .clk (ring_clk),
    .d   (request_ack),
    .q   (request_ack_ring)
  );

  sync_ff u_response_req_sync (
    .clk (ring_clk),
    .d   (response_req),
    .q   (response_req_ring)
  );

  sync_ff u_core_event_sync (
    .clk (ring_clk),
    .d   (core_event),
    .q   (core_event_ring)
  );

  // into clk
  sync_ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  sync_ff u_response_ack_sync (
    .clk (clk),
    .d   (response_ack),
    .q   (response_ack_clk)
  );

  sync_ff u_core_event_ack_sync (
    .clk (clk),
    .d   (core_event_ack),
    .q   (core_event_ack_clk)
  );

  sync_ff u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_clk)
  );

  // request, four-phase, raised only with the acknowledge low and no core reset event open
  assign node_taken = request && request_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (node_core_reset || node_taken) begin
      request <= 1'b0;
    end else if (node_request && !request_ack_ring && !core_event_ring && !core_event_ack) begin
      request <= 1'b1;
    end
  end

  // response, four-phase
  assign node_response = response_req_ring && !response_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_ack <= 1'b0;
    end else if (node_response) begin
      response_ack <= 1'b1;
    end else if (!response_req_ring) begin
      response_ack <= 1'b0;
    end
  end

  // core reset event, four-phase, taken on a rise after two low samples
  assign node_core_reset = core_event_ring && !core_event_seen && !core_event_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_event_seen <= 1'b1;
    end else begin
      core_event_seen <= core_event_ring;
    end
  end

  // the acknowledge follows the event by a cycle, so the request is withdrawn before the hub can open;
  // both registers leave a ring reset high to absorb an event raised just before the hub saw that reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_event_ack <= 1'b1;
    end else if (core_event_seen) begin
      core_event_ack <= 1'b1;
    end else if (!core_event_ring) begin
      core_event_ack <= 1'b0;
    end
  end

  // hub side
  assign hub_ring_reset = !ring_rst_n_clk;
  assign hub_request = request_clk && !request_ack && !core_pending && !core_event && ring_rst_n_clk && !response_req;
  assign hub_response_busy = response_req || response_ack_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ack <= 1'b0;
    end else if (hub_take) begin
      request_ack <= 1'b1;
    end else if (!request_clk) begin
      request_ack <= 1'b0;
    end
  end

  // a response owed to a node in reset is withdrawn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_req <= 1'b0;
    end else if (!ring_rst_n_clk) begin
      response_req <= 1'b0;
    end else if (hub_send) begin
      response_req <= 1'b1;
    end else if (response_ack_clk) begin
      response_req <= 1'b0;
    end
  end

  // a core reset raises the event, or sets the pending latch while the last one returns to zero;
  // it never forces the event, so an acknowledge on its way always answers the event it belongs to,
  // and a reset that finds the event raised shares it because the hub has taken nothing since
  assign core_event_raise = (core_pending || !rst_n) && ring_rst_n_clk && !core_event && !core_event_ack_clk && !core_event_ack_last;

  always_ff @(posedge clk) begin
    if (core_event_raise) begin
      core_pending <= 1'b0;
    end else if (!rst_n && !core_event) begin
      core_pending <= 1'b1;
    end else if (!ring_rst_n_clk) begin
      core_pending <= core_pending || core_event;
    end
  end

  // held over the core reset, cleared by the ring reset
  always_ff @(posedge clk) begin
    if (!ring_rst_n_clk) begin
      core_event <= 1'b0;
    end else if (core_event_ack_clk && rst_n) begin
      core_event <= 1'b0;
    end else if (core_event_raise) begin
      core_event <= 1'b1;
    end
  end

  // two low samples before a raise, so the acknowledge forced by a ring reset is seen first
  always_ff @(posedge clk) begin
    if (!ring_rst_n_clk) begin
      core_event_ack_last <= 1'b1;
    end else begin
      core_event_ack_last <= core_event_ack_clk;
    end
  end

endmodule
