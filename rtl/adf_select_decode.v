// Crossbar select decode

`include "adf_defs.vh"

module adf_select_decode #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W,
    parameter NUM_LOCAL = 256 / FIELD_W,
    parameter NUM_SOURCES = NUM_LOCAL + NUM_FIELDS,
    parameter SELECT_W = 6
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             read_valid,
    input  wire                             read_chain_start,
    input  wire [NUM_FIELDS*SELECT_W-1:0]   profile_select,
    input  wire [NUM_FIELDS-1:0]            profile_enable,
    output reg                              merge_valid,
    output reg  [NUM_FIELDS*NUM_SOURCES-1:0] select_onehot
);

wire [NUM_FIELDS*NUM_SOURCES-1:0] next_onehot;

genvar f;
genvar s;

// Decode each field's select code into one bit per source
generate
    for (f = 0; f < NUM_FIELDS; f = f + 1) begin : field
        wire [SELECT_W-1:0] code;
        wire                enable;

        assign code = profile_select[f*SELECT_W +: SELECT_W];
        assign enable = profile_enable[f];

        for (s = 0; s < NUM_LOCAL; s = s + 1) begin : local_source
            localparam [SELECT_W-1:0] LOCAL_CODE = s;

            assign next_onehot[f*NUM_SOURCES + s] = read_valid & enable & (code == LOCAL_CODE);
        end

        // Pass upstream field f straight through when no header is present
        for (s = 0; s < NUM_FIELDS; s = s + 1) begin : upstream_source
            localparam [SELECT_W-1:0] UPSTREAM_CODE = 32 + s;

            assign next_onehot[f*NUM_SOURCES + NUM_LOCAL + s] = read_valid ? (enable & ~read_chain_start & (code == UPSTREAM_CODE)) : (s == f);
        end
    end
endgenerate

// Register the decoded selects
always @(posedge clk) begin
    select_onehot <= next_onehot;
end

// Pipeline the header valid
always @(posedge clk) begin
    if (!rst_n) begin
        merge_valid <= 1'b0;
    end else begin
        merge_valid <= read_valid;
    end
end

endmodule
