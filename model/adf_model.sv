// Action-data fetch reference model

`include "adf_defs.vh"

module adf_model #(
    parameter FIELD_W = `ADF_FIELD_W,
    parameter NUM_FIELDS = 512 / FIELD_W,
    parameter NUM_LOCAL = 256 / FIELD_W
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire [7:0]                addr_valid,
    input  wire [71:0]               addr_index,
    input  wire [23:0]               addr_profile,
    input  wire [7:0]                addr_chain_start,
    input  wire [511:0]              chain_in_data,
    input  wire [NUM_FIELDS-1:0]     chain_in_valid,
    output logic                     op_ready,
    output logic [7:0]               op_valid,
    output logic [4095:0]            op_data,
    output logic [8*NUM_FIELDS-1:0]  op_field_valid,
    output logic [8*NUM_FIELDS-1:0]  op_known,
    output logic [511:0]             chain_out_data,
    output logic [NUM_FIELDS-1:0]    chain_out_valid,
    output logic [NUM_FIELDS-1:0]    chain_out_known
);

    localparam NF = NUM_FIELDS;
    localparam NL = NUM_LOCAL;
    localparam FW = FIELD_W;
    localparam WORDS_PER_FIELD = (FW > 32) ? FW / 32 : 1;

    // Tables written through the register port
    logic [255:0] ram [0:8*512-1];
    logic [7:0]   ram_known [0:8*512-1];
    logic [255:0] staging [0:7];
    logic [7:0]   staging_known [0:7];
    logic [5:0]   prof_sel [0:8*8*NF-1];
    logic         prof_en [0:8*8*NF-1];
    logic         prof_defined [0:8*8*NF-1];

    // Transfer in flight or last dropped
    logic         pending;
    logic [19:0]  pending_addr;
    logic [31:0]  pending_data;

    // Reset synchronizer and distribution
    logic reset_sync1;
    logic reset_sync2;
    logic reset_dist;
    logic reset_seen;

    // Stage pipeline, one entry per field
    logic                a0_valid [0:7];
    logic [8:0]          a0_index [0:7];
    logic [2:0]          a0_profile [0:7];
    logic                a0_chain [0:7];
    logic                a1_valid [0:7];
    logic                a1_chain [0:7];
    logic [255:0]        a1_read [0:7];
    logic [7:0]          a1_read_known [0:7];
    logic [5:0]          a1_sel [0:7][0:NF-1];
    logic                a1_en [0:7][0:NF-1];
    logic                a2_valid [0:7];
    logic                a2_chain [0:7];
    logic [5:0]          a2_sel [0:7][0:NF-1];
    logic                a2_en [0:7][0:NF-1];
    logic [FW-1:0]       slice [0:7][0:NL-1];
    logic                slice_known [0:7][0:NL-1];
    logic [NF-1:0]       fin_valid [0:7];
    logic [FW-1:0]       fin_data [0:7][0:NF-1];
    logic [NF-1:0]       fin_known [0:7];
    logic                out_valid [0:7];
    logic [NF-1:0]       out_field_valid [0:7];
    logic [FW-1:0]       out_data [0:7][0:NF-1];
    logic [NF-1:0]       out_known [0:7];
    logic [NF-1:0]       fwd_valid [0:7];
    logic [FW-1:0]       fwd_data [0:7][0:NF-1];
    logic [NF-1:0]       fwd_known [0:7];

    // Stations
    logic [NF-1:0]       station_valid [0:7];
    logic [FW-1:0]       station_data [0:7][0:NF-1];
    logic [NF-1:0]       station_known [0:7];

    // Start with nothing known
    initial begin
        for (int i = 0; i < 8 * 512; i++) ram_known[i] = '0;
        for (int s = 0; s < 8; s++) begin
            staging_known[s] = '0;
            a1_read_known[s] = '0;
            for (int i = 0; i < NL; i++) slice_known[s][i] = 1'b0;
            fin_known[s] = '0;
            out_known[s] = '0;
            fwd_known[s] = '0;
            station_known[s] = '0;
        end
        for (int i = 0; i < 8 * 8 * NF; i++) prof_defined[i] = 1'b0;
        pending = 1'b0;
        reset_seen = 1'b0;
    end

    // Field known from the known 32-bit words of an entry
    function automatic logic local_known(input logic [7:0] words, input int field);
        logic k;
        k = 1'b1;
        for (int w = 0; w < WORDS_PER_FIELD; w++) begin
            if (!words[(field * FW) / 32 + w]) k = 1'b0;
        end
        return k;
    endfunction

    // Mark what a transfer may change as unknown, unless it writes what the target already holds
    function automatic void forget_target(input logic [19:0] addr, input logic [31:0] data);
        int s;
        int n;
        logic [16:0] word;
        s = addr[19:17];
        word = addr[16:0];
        if (word < 17'h8) begin
            if (staging[s][word[2:0] * 32 +: 32] !== data) staging_known[s][word[2:0]] = 1'b0;
        end else if (word == 17'h10) begin
            n = s * 512 + data[8:0];
            if (ram_known[n] != 8'hff || staging_known[s] != 8'hff || ram[n] !== staging[s]) ram_known[n] = '0;
        end else if (word >= 17'h100 && word < 17'h200 && word[4:0] < NF) begin
            n = s * 8 * NF + word[7:5] * NF + word[4:0];
            if (prof_sel[n] !== data[5:0] || prof_en[n] !== data[8]) prof_defined[n] = 1'b0;
        end
    endfunction

    // Request raised: the target may change at any time until the acknowledge
    function automatic void begin_transfer(input logic [19:0] addr, input logic [31:0] data);
        pending = 1'b1;
        pending_addr = addr;
        pending_data = data;
        forget_target(addr, data);
    endfunction

    // Acknowledged: apply exactly what the write does
    function automatic void apply_transfer(input logic [19:0] addr, input logic [31:0] data);
        int s;
        int n;
        logic [16:0] word;
        s = addr[19:17];
        word = addr[16:0];
        if (word < 17'h8) begin
            staging[s][word[2:0] * 32 +: 32] = data;
            staging_known[s][word[2:0]] = 1'b1;
        end else if (word == 17'h10) begin
            ram[s * 512 + data[8:0]] = staging[s];
            ram_known[s * 512 + data[8:0]] = staging_known[s];
        end else if (word >= 17'h100 && word < 17'h200 && word[4:0] < NF) begin
            n = s * 8 * NF + word[7:5] * NF + word[4:0];
            prof_sel[n] = data[5:0];
            prof_en[n] = data[8];
            prof_defined[n] = 1'b1;
        end
        if (pending && pending_addr == addr && pending_data == data) pending = 1'b0;
    endfunction

    // Table queries for the testbench
    function automatic logic entry_known(input int s, input int index);
        return ram_known[s * 512 + index] == 8'hff;
    endfunction

    // Clock edge
    always @(posedge clk) begin : edge_step
        logic          core_reset;
        logic [NF-1:0] link_valid;
        logic [NF-1:0] link_known;
        logic [FW-1:0] link_data [0:NF-1];
        logic [5:0]    sel;
        logic          src_valid;
        logic          src_known;
        logic [FW-1:0] src_data;
        logic          take;
        int            n;

        core_reset = !reset_dist;
        if (core_reset === 1'b1) reset_seen = 1'b1;

        // Stages from the last, so that every register reads the values from before the edge
        for (int s = 7; s >= 0; s--) begin
            // Station s takes the forwarded output of stage s
            for (int f = 0; f < NF; f++) begin
                if (fwd_valid[s][f]) begin
                    station_data[s][f] = fwd_data[s][f];
                    station_known[s][f] = core_reset ? 1'b0 : fwd_known[s][f];
                end
            end
            station_valid[s] = core_reset ? '0 : fwd_valid[s];

            // Edge 3: operand and forwarded-out registers
            if (a2_valid[s]) begin
                for (int f = 0; f < NF; f++) begin
                    sel = a2_sel[s][f];
                    src_valid = 1'b0;
                    src_known = 1'b0;
                    src_data = '0;
                    if (sel < NL) begin
                        src_valid = 1'b1;
                        src_known = slice_known[s][sel];
                        src_data = slice[s][sel];
                    end else if (sel >= 32 && sel < 32 + NF) begin
                        src_valid = fin_valid[s][sel - 32] & !a2_chain[s];
                        src_known = fin_known[s][sel - 32];
                        src_data = fin_data[s][sel - 32];
                    end
                    take = a2_en[s][f] & src_valid;
                    out_field_valid[s][f] = core_reset ? 1'b0 : take;
                    if (take) begin
                        out_data[s][f] = src_data;
                        fwd_data[s][f] = src_data;
                        out_known[s][f] = core_reset ? 1'b0 : src_known;
                        fwd_known[s][f] = core_reset ? 1'b0 : src_known;
                    end
                end
                out_valid[s] = !core_reset;
                fwd_valid[s] = out_field_valid[s];
            end else begin
                out_valid[s] = 1'b0;
                out_field_valid[s] = '0;
                for (int f = 0; f < NF; f++) begin
                    if (fin_valid[s][f]) begin
                        fwd_data[s][f] = fin_data[s][f];
                        fwd_known[s][f] = core_reset ? 1'b0 : fin_known[s][f];
                    end
                end
                fwd_valid[s] = core_reset ? '0 : fin_valid[s];
            end

            // Edge 2: slice, forwarded-in register and decoded selects
            if (a1_valid[s]) begin
                for (int i = 0; i < NL; i++) begin
                    slice[s][i] = a1_read[s][i * FW +: FW];
                    slice_known[s][i] = local_known(a1_read_known[s], i);
                end
            end
            if (s == 0) begin
                link_valid = chain_in_valid;
                link_known = '1;
                for (int f = 0; f < NF; f++) link_data[f] = chain_in_data[f * FW +: FW];
            end else begin
                link_valid = station_valid[s - 1];
                link_known = station_known[s - 1];
                for (int f = 0; f < NF; f++) link_data[f] = station_data[s - 1][f];
            end
            for (int f = 0; f < NF; f++) begin
                if (link_valid[f]) begin
                    fin_data[s][f] = link_data[f];
                    fin_known[s][f] = core_reset ? 1'b0 : link_known[f];
                end
            end
            fin_valid[s] = core_reset ? '0 : link_valid;
            a2_valid[s] = core_reset ? 1'b0 : a1_valid[s];
            a2_chain[s] = a1_chain[s];
            for (int f = 0; f < NF; f++) begin
                a2_sel[s][f] = a1_sel[s][f];
                a2_en[s][f] = a1_en[s][f];
            end

            // Edge 1: RAM read and selected profile
            a1_read[s] = ram[s * 512 + a0_index[s]];
            a1_read_known[s] = ram_known[s * 512 + a0_index[s]];
            for (int f = 0; f < NF; f++) begin
                n = s * 8 * NF + a0_profile[s] * NF + f;
                a1_sel[s][f] = prof_sel[n];
                a1_en[s][f] = prof_en[n];
                if (reset_seen && a0_valid[s] && !core_reset && !prof_defined[n]) begin
                    $error("model: stage %0d header uses profile %0d field %0d, which is not defined",
                           s, a0_profile[s], f);
                end
            end
            a1_valid[s] = core_reset ? 1'b0 : a0_valid[s];
            a1_chain[s] = a0_chain[s];

            // Edge 0: address port
            a0_valid[s] = core_reset ? 1'b0 : addr_valid[s];
            a0_index[s] = addr_index[s * 9 +: 9];
            a0_profile[s] = addr_profile[s * 3 +: 3];
            a0_chain[s] = addr_chain_start[s];
        end

        // Profile enables clear in reset
        if (core_reset) begin
            for (int i = 0; i < 8 * 8 * NF; i++) begin
                prof_en[i] = 1'b0;
                if (!prof_defined[i]) prof_sel[i] = '0;
                prof_defined[i] = 1'b1;
            end
            if (pending) forget_target(pending_addr, pending_data);
        end

        reset_dist = reset_sync2;
        reset_sync2 = reset_sync1;
        reset_sync1 = rst_n;
    end

    // Outputs
    always @(*) op_ready = reset_dist;

    for (genvar s = 0; s < 8; s++) begin : stage_out
        always @(*) begin
            op_valid[s] = out_valid[s];
            op_field_valid[s * NF +: NF] = out_field_valid[s];
            op_known[s * NF +: NF] = out_known[s];
        end
        for (genvar f = 0; f < NF; f++) begin : field_out
            always @(*) op_data[s * 512 + f * FW +: FW] = out_data[s][f];
        end
    end

    for (genvar f = 0; f < NF; f++) begin : chain_field_out
        always @(*) chain_out_data[f * FW +: FW] = station_data[7][f];
    end

    always @(*) begin
        chain_out_valid = station_valid[7];
        chain_out_known = station_known[7];
    end

endmodule
