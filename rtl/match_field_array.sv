module match_field_array
  import acl_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [FIELDS-1:0]                   enable,
  input  logic [FIELDS-1:0]                   write,
  input  logic [FIELDS-1:0][FIELD_BITS-1:0]   address,
  input  logic [255:0]                        write_data,
  output logic [FIELDS-1:0][255:0]            read_data
);

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    sram_64x256 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (enable[f]),
      .we          (write[f]),
      .addr        (address[f]),
      .wdata       (write_data),
      .rdata       (read_data[f])
    );
  end

endmodule
