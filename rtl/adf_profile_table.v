// Merge profile table

`include "adf_defs.vh"

module adf_profile_table #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W,
    parameter SELECT_W = 6
) (
    input  wire                           clk,
    input  wire                           rst_n,

    // table write
    input  wire                           write,
    input  wire [2:0]                     write_profile,
    input  wire [4:0]                     write_field,
    input  wire [SELECT_W-1:0]            new_select,
    input  wire                           new_enable,

    // profile read
    input  wire [2:0]                     read_profile,
    output reg  [NUM_FIELDS*SELECT_W-1:0] profile_select,
    output reg  [NUM_FIELDS-1:0]          profile_enable
);

localparam ROW_W = NUM_FIELDS * SELECT_W;

wire [8*ROW_W-1:0]      table_select;
wire [8*NUM_FIELDS-1:0] table_enable;

genvar p;
genvar f;

// Hold eight profiles of one select and one enable per field
generate
    for (p = 0; p < 8; p = p + 1) begin : profile
        localparam [2:0] PROFILE_CODE = p;

        for (f = 0; f < NUM_FIELDS; f = f + 1) begin : field
            localparam [4:0] FIELD_CODE = f;

            wire                write_here;
            reg [SELECT_W-1:0]  select;
            reg                 enable;

            assign write_here = write & (write_profile == PROFILE_CODE) & (write_field == FIELD_CODE);

            always @(posedge clk) begin
                if (write_here) begin
                    select <= new_select;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                end else if (write_here) begin
                    enable <= new_enable;
                end
            end

            assign table_select[p*ROW_W + f*SELECT_W +: SELECT_W] = select;
            assign table_enable[p*NUM_FIELDS + f] = enable;
        end
    end
endgenerate

// Register the header's profile
always @(posedge clk) begin
    profile_select <= table_select[read_profile*ROW_W +: ROW_W];
    profile_enable <= table_enable[read_profile*NUM_FIELDS +: NUM_FIELDS];
end

endmodule
