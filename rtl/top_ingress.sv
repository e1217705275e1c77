module top_ingress
  import acl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hdr_valid,
  input  logic [HDR_BITS-1:0] hdr_data,
  input  logic [LEN_BITS-1:0] hdr_len,
  output logic                hdr_ready,
  input  logic                upd_stall,
  input  logic                bubble_req,
  output logic                issue_valid,
  output logic [HDR_BITS-1:0] issue_data,
  output logic [LEN_BITS-1:0] issue_len
);

  logic [HDR_BITS-1:0] slot_data [2];
  logic [LEN_BITS-1:0] slot_len [2];
  logic                write_slot;
  logic                read_slot;
  logic [1:0]          count;
  logic [1:0]          count_push;
  logic [1:0]          count_hold;
  logic                ready_push;
  logic                ready_hold;
  logic                push;
  logic                pop;
  logic                stall;
  logic [2:0]          bubble_count;
  logic                bubble_slot;

  assign push = hdr_valid && hdr_ready;
  assign bubble_slot = bubble_req && (bubble_count == 3'd0);
  assign pop = (count != 2'd0) && !stall && !bubble_slot;

  // next count and ready for either value of hdr_valid, which arrives late and only selects
  assign count_hold = count - {1'b0, pop};
  assign count_push = count_hold + {1'b0, hdr_ready};
  assign ready_hold = !stall && (count_hold != 2'd2);
  assign ready_push = !stall && (count_push != 2'd2);

  // skid slots, written whenever free so the enable comes from registers only
  always_ff @(posedge clk) begin
    if (hdr_ready && !write_slot) begin
      slot_data[0] <= hdr_data;
      slot_len[0] <= hdr_len;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_ready && write_slot) begin
      slot_data[1] <= hdr_data;
      slot_len[1] <= hdr_len;
    end
  end

  // skid control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
      hdr_ready <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      count <= hdr_valid ? count_push : count_hold;
      hdr_ready <= hdr_valid ? ready_push : ready_hold;
    end
  end

  // stall from the counter queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b1;
    end else begin
      stall <= upd_stall;
    end
  end

  // one empty slot every 8 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_count <= 3'd0;
    end else if (bubble_req) begin
      bubble_count <= bubble_count + 3'd1;
    end else begin
      bubble_count <= 3'd0;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    issue_data <= slot_data[read_slot];
    issue_len <= slot_len[read_slot];
  end

endmodule
