// Forwarded-link register station

`include "adf_defs.vh"

module adf_station #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire [511:0]          data_in,
    input  wire [NUM_FIELDS-1:0] valid_in,
    output wire [511:0]          data_out,
    output wire [NUM_FIELDS-1:0] valid_out
);

// Register the link by field
adf_field_reg #(
    .FIELD_W    (FIELD_W),
    .NUM_FIELDS (NUM_FIELDS)
) u_fields (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .data_in   (data_in),
    .valid_out (valid_out),
    .data_out  (data_out)
);

endmodule
