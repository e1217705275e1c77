module counter_queue #(
  parameter int WIDTH  = 23,
  parameter int WRITES = 5,
  parameter int LANES  = 6,
  parameter int ROWS   = 8,
  parameter int LEVEL  = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [WRITES-1:0]                   in_valid,
  input  logic [WRITES-1:0][WIDTH-1:0]        in_data,
  input  logic                                out_ready,
  output logic                                out_valid,
  output logic [WIDTH-1:0]                    out_data,
  output logic [$clog2(LANES*ROWS+1)-1:0]     count,
  output logic                                level_next
);

  localparam int DEPTH = LANES * ROWS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int RANK_BITS = $clog2(WRITES + 1);

  logic [COUNT_BITS-1:0]            count_next;
  logic [COUNT_BITS:0]              count_arrived;
  logic                             empty;
  logic                             any_arrival;
  logic [RANK_BITS-1:0]             arrivals;
  logic                             bypass;
  logic                             pop;
  logic [WIDTH-1:0]                 first;

  logic [LANES-1:0]                 write_lane;
  logic [WRITES:0][LANES-1:0]       position;
  logic [LANES-1:0]                 read_lane;

  logic [LANES-1:0]                 lane_write;
  logic [LANES-1:0][WIDTH-1:0]      lane_data;
  logic [LANES-1:0][WIDTH-1:0]      lane_head;
  logic [WIDTH-1:0]                 head;

  assign any_arrival = |in_valid;

  always_comb begin
    arrivals = '0;
    for (int j = 0; j < WRITES; j++) begin
      arrivals = arrivals + RANK_BITS'(in_valid[j]);
    end
  end

  always_comb begin
    first = '0;
    for (int j = WRITES - 1; j >= 0; j--) begin
      if (in_valid[j]) begin
        first = in_data[j];
      end
    end
  end

  // empty queue passes the first arrival straight out
  assign out_valid = !empty || any_arrival;
  assign out_data = empty ? first : head;
  assign pop = out_ready && !empty;
  assign bypass = out_ready && empty && any_arrival;

  // Arrivals take consecutive places from the write pointer in input order. On a pass-through the
  // places start one earlier, so the passed item lands in a free place that is written again before
  // it is read.
  assign position[0] = (out_ready && empty) ? {write_lane[0], write_lane[LANES-1:1]} : write_lane;

  for (genvar j = 0; j < WRITES; j++) begin : g_position
    assign position[j+1] = in_valid[j] ? {position[j][LANES-2:0], position[j][LANES-1]} : position[j];
  end

  // lane write select
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_write[l] = 1'b0;
      lane_data[l] = '0;
      for (int j = 0; j < WRITES; j++) begin
        if (in_valid[j] && position[j][l]) begin
          lane_write[l] = 1'b1;
          lane_data[l] = lane_data[l] | in_data[j];
        end
      end
    end
  end

  // storage, one clock gate per entry
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ROWS-1:0]            row_write;
    logic [ROWS-1:0][WIDTH-1:0] lane_storage;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic             entry_clk;
      logic [WIDTH-1:0] entry_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write[r]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= lane_data[l];
      end

      assign lane_storage[r] = entry_data;
    end

    if (ROWS > 1) begin : g_rows
      logic [ROWS-1:0] row_select;

      assign row_select = g_row_pointers.at_or_after[l] ? g_row_pointers.write_row_select
                                                        : g_row_pointers.next_row_select;
      assign row_write = lane_write[l] ? row_select : '0;
      assign lane_head[l] = lane_storage[g_row_pointers.read_row];
    end else begin : g_one_row
      assign row_write = lane_write[l];
      assign lane_head[l] = lane_storage[0];
    end
  end

  always_comb begin
    head = '0;
    for (int l = 0; l < LANES; l++) begin
      if (read_lane[l]) begin
        head = head | lane_head[l];
      end
    end
  end

  // write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_lane <= LANES'(1);
    end else if (any_arrival) begin
      write_lane <= position[WRITES];
    end
  end

  // read pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_lane <= LANES'(1);
    end else if (pop) begin
      read_lane <= {read_lane[LANES-2:0], read_lane[LANES-1]};
    end
  end

  // rows, one-hot for the writes
  if (ROWS > 1) begin : g_row_pointers
    logic [ROWS-1:0]     write_row_select;
    logic [ROWS-1:0]     next_row_select;
    logic [ROW_BITS-1:0] read_row;
    logic                wrap;
    logic                read_wrap;
    logic [LANES-1:0]    at_or_after;

    assign at_or_after[0] = write_lane[0];

    for (genvar l = 1; l < LANES; l++) begin : g_after
      assign at_or_after[l] = at_or_after[l-1] || write_lane[l];
    end

    // the last place taken lies before the write lane
    assign wrap = any_arrival && !(|(position[WRITES] & at_or_after));
    assign next_row_select = {write_row_select[ROWS-2:0], write_row_select[ROWS-1]};
    assign read_wrap = pop && read_lane[LANES-1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_row_select <= ROWS'(1);
      end else if (wrap) begin
        write_row_select <= next_row_select;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_row <= '0;
      end else if (read_wrap) begin
        read_row <= (int'(read_row) == ROWS - 1) ? '0 : ROW_BITS'(read_row + 1'b1);
      end
    end
  end

  assign count_next = count + COUNT_BITS'(arrivals) - COUNT_BITS'(bypass) - COUNT_BITS'(pop);

  // fill level after this cycle, with the late take resolved last
  assign count_arrived = {1'b0, count} + (COUNT_BITS + 1)'(arrivals);
  assign level_next = (pop || bypass) ? (count_arrived >= (COUNT_BITS + 1)'(LEVEL + 1))
                                      : (count_arrived >= (COUNT_BITS + 1)'(LEVEL));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      empty <= (count_next == '0);
    end
  end

endmodule
