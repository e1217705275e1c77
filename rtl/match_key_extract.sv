module match_key_extract
  import acl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  hdr_valid,
  input  logic [HDR_BITS-1:0]                   hdr_data,
  input  logic [FIELDS-1:0][OFFSET_BITS-1:0]    profile,
  input  logic                                  write_request,
  input  logic [3:0]                            write_field,
  input  logic [FIELD_BITS-1:0]                 write_word,
  output logic                                  write_taken,
  output logic                                  key_valid,
  output logic [FIELDS-1:0]                     key_enable,
  output logic [FIELDS-1:0]                     key_write,
  output logic [FIELDS-1:0][FIELD_BITS-1:0]     key
);

  logic                                header_valid;
  logic [HDR_BITS-1:0]                 header;
  logic [HDR_BITS+1:0]                 header_padded;
  logic [FIELDS-1:0][FIELD_BITS-1:0]   field;

  // header register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    header <= hdr_data;
  end

  // field f at nibble offset profile[f]; offset 63 reads two zero bits past the header
  assign header_padded = {2'b00, header};

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    assign field[f] = header_padded[4*profile[f] +: FIELD_BITS];
  end

  // a pending field write takes the first empty slot
  assign write_taken = write_request && !header_valid;

  // key register, drives the field sram pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_enable <= '0;
      key_write <= '0;
    end else begin
      key_valid <= header_valid;
      for (int f = 0; f < FIELDS; f++) begin
        key_enable[f] <= header_valid || (write_taken && write_field == 4'(f));
        key_write[f] <= write_taken && write_field == 4'(f);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      key[f] <= write_taken ? write_word : field[f];
    end
  end

endmodule
