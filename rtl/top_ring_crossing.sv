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
  logic request_ack_ring;
  logic response_req_ring;
  logic core_event_ring;

  // clk side
  logic request_ack;
  logic response_req;
  logic core_event;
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

  // core reset event, four-phase
  assign node_core_reset = core_event_ring && !core_event_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_event_ack <= 1'b0;
    end else if (node_core_reset) begin
      core_event_ack <= 1'b1;
    end else if (!core_event_ring) begin
      core_event_ack <= 1'b0;
    end
  end

  // hub side
  assign hub_ring_reset = !ring_rst_n_clk;
  assign hub_request = request_clk && !request_ack && !core_event && !core_event_ack_clk && ring_rst_n_clk && !response_req;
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

  // set by the core reset, held until the ring domain acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_event <= 1'b1;
    end else if (core_event_ack_clk) begin
      core_event <= 1'b0;
    end
  end

endmodule
