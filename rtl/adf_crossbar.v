// Merge crossbar

`include "adf_defs.vh"

module adf_crossbar #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W,
    parameter NUM_LOCAL = 256 / FIELD_W,
    parameter NUM_SOURCES = NUM_LOCAL + NUM_FIELDS
) (
    input  wire [NUM_FIELDS*NUM_SOURCES-1:0] select_onehot,
    input  wire [NUM_LOCAL*FIELD_W-1:0]      local_data,
    input  wire [NUM_FIELDS*FIELD_W-1:0]     upstream_data,
    input  wire [NUM_FIELDS-1:0]             upstream_valid,
    output wire [NUM_FIELDS*FIELD_W-1:0]     merged_data,
    output wire [NUM_FIELDS-1:0]             merged_valid
);

genvar b;
genvar f;
genvar s;

// Build each output bit from the same bit of every source
generate
    for (b = 0; b < FIELD_W; b = b + 1) begin : slice
        wire [NUM_SOURCES-1:0] source_bits;

        for (s = 0; s < NUM_LOCAL; s = s + 1) begin : local_source
            assign source_bits[s] = local_data[s*FIELD_W + b];
        end

        for (s = 0; s < NUM_FIELDS; s = s + 1) begin : upstream_source
            assign source_bits[NUM_LOCAL + s] = upstream_data[s*FIELD_W + b];
        end

        for (f = 0; f < NUM_FIELDS; f = f + 1) begin : field
            assign merged_data[f*FIELD_W + b] = |(select_onehot[f*NUM_SOURCES +: NUM_SOURCES] & source_bits);
        end
    end
endgenerate

// Merge source valids, local fields always valid
wire [NUM_SOURCES-1:0] source_valid;

assign source_valid = {upstream_valid, {NUM_LOCAL{1'b1}}};

generate
    for (f = 0; f < NUM_FIELDS; f = f + 1) begin : field_valid
        assign merged_valid[f] = |(select_onehot[f*NUM_SOURCES +: NUM_SOURCES] & source_valid);
    end
endgenerate

endmodule
