// Sample crossbar from the lane slots to the converter output register.
module jrx_xbar #(
    parameter int LANES      = 4,
    parameter int XBAR_SLOTS = 32
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // BUS STATIONS
    input  logic [128*LANES-1:0] lane_slots,
    input  logic [LANES-1:0] lane_live,     // lane word l has a bit set
    input  logic             word_valid,
    input  logic [2:0]       emb_len,

    // REGISTER BLOCK
    input  logic [2*LANES-1:0] sel_write,
    input  logic [31:0]      sel_data,
    input  logic             commit_set,
    output logic             commit,
    output logic [2*LANES-1:0][31:0] sel_word,

    // CONVERTER BUS
    output logic [128*LANES-1:0] dac_data
);

    // XBAR_SLOTS = 16 is the four-lane link's converter-pair mode. Otherwise
    // every output slot has a select of its own.
    localparam int SELECTS     = (XBAR_SLOTS == 16) ? 16 : 8 * LANES;
    localparam int SELECT_BITS = (XBAR_SLOTS == 16) ? 4 : 5;

    logic [2:0]                             output_emb_len; // E of the running output
    logic [6:0]                             word_count;
    logic                                   word_start;
    logic                                   copy;
    logic [SELECTS-1:0][SELECT_BITS-1:0]    shadow;
    logic [SELECTS-1:0][SELECT_BITS-1:0]    active;
    logic [128*LANES-1:0]                   mapped;
    logic                                   in_reset;
    logic                                   shadow_clk;
    logic                                   active_clk;
    logic [2*LANES-1:0]                     converter_clk;
    logic                                   slots_live;     // a lane word is non-zero
    logic                                   dac_live;       // dac_data can be non-zero
    logic                                   dac_load;

    // Two converters per lane: output slot 4c+k takes lane slot
    // 8(c/2) + 2k + c mod 2. Paired selects name the even slot, halved.
    function automatic logic [SELECTS-1:0][SELECT_BITS-1:0] reset_map();
        for (int index = 0; index < SELECTS; index++) begin
            if (XBAR_SLOTS == 16) begin
                reset_map[index] = SELECT_BITS'(index);
            end else begin
                reset_map[index] = SELECT_BITS'(8 * (index / 8) + 2 * (index % 4) + (index / 4) % 2);
            end
        end
    endfunction

    // OUTPUT EXTENDED MULTIBLOCKS
    // Released words enter the stations without a gap until the output stops,
    // and a new release always follows at least one empty cycle. A write of
    // E stops the output while its last words are still on their way, so the
    // words are counted with a copy of E that loads only between outputs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_emb_len <= 3'd0;
        end else if (!word_valid) begin
            output_emb_len <= emb_len;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= 7'd0;
        end else if (!word_valid || word_count == {output_emb_len, 4'hf}) begin
            word_count <= 7'd0;
        end else begin
            word_count <= word_count + 7'd1;
        end
    end

    assign word_start = word_valid & (word_count == 7'd0);

    // COMMIT
    // While words flow, the copy waits for the first word of an extended
    // multiblock to enter the stations. Otherwise it is taken on the next edge.
    assign copy = commit & (~word_valid | word_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit <= 1'b0;
        end else begin
            commit <= commit_set | (commit & ~copy);
        end
    end

    // SELECTS
    // The selects load a few times per remap and hold otherwise, so each set
    // takes its clock through a gate that opens only on a load. Every gate of
    // the crossbar is also open while the reset is held. A simulator runs a
    // process of an asynchronous reset only on an edge, and a reset that is
    // low from time zero has none, so the gated registers take it from the
    // clock.
    assign in_reset = ~rst_n;

    jrx_clock_gate u_shadow_gate (
        .clk     (clk),
        .enable  (|sel_write | in_reset),
        .scan_en (scan_en),
        .gclk    (shadow_clk)
    );

    jrx_clock_gate u_active_gate (
        .clk     (clk),
        .enable  (copy | in_reset),
        .scan_en (scan_en),
        .gclk    (active_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= reset_map();
        end else begin
            for (int c = 0; c < 2 * LANES; c++) begin
                for (int k = 0; k < 4; k++) begin
                    if (XBAR_SLOTS == 16) begin
                        if (sel_write[c] && c % 2 == 0) begin
                            shadow[2 * c + k] <= sel_data[8 * k + 1 +: SELECT_BITS];
                        end
                    end else begin
                        if (sel_write[c]) begin
                            shadow[4 * c + k] <= sel_data[8 * k +: SELECT_BITS];
                        end
                    end
                end
            end
        end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= reset_map();
        end else if (copy) begin
            active <= shadow;
        end
    end

    always_comb begin
        sel_word = '0;
        for (int c = 0; c < 2 * LANES; c++) begin
            for (int k = 0; k < 4; k++) begin
                if (XBAR_SLOTS == 16) begin
                    if (c % 2 == 0) begin
                        sel_word[c][8 * k + 1 +: SELECT_BITS] = shadow[2 * c + k];
                    end
                end else begin
                    sel_word[c][8 * k +: SELECT_BITS] = shadow[4 * c + k];
                end
            end
        end
    end

    // MULTIPLEXERS
    // Each output slot reads its lane slot by index, so that synthesis builds
    // one balanced tree per output bit. With fewer than 32 lane slots, a
    // select that names a missing slot plays zeros, as a disabled lane's slot
    // does.
    always_comb begin
        for (int index = 0; index < SELECTS; index++) begin
            if (XBAR_SLOTS == 16) begin
                mapped[128 * (index / 4) + 16 * (index % 4) +: 16]      = lane_slots[32 * active[index] +: 16];
                mapped[128 * (index / 4) + 16 * (index % 4) + 64 +: 16] = lane_slots[32 * active[index] + 16 +: 16];
            end else if (8 * LANES < 32 && int'(active[index]) >= 8 * LANES) begin
                mapped[16 * index +: 16] = 16'd0;
            end else begin
                mapped[16 * index +: 16] = lane_slots[16 * active[index] +: 16];
            end
        end
    end

    // CONVERTER OUTPUT REGISTER
    // With every lane slot at zero the multiplexers give zero, so the
    // register loads only while a slot or the register itself can be
    // non-zero. Each converter's 64 bits take their clock through a gate of
    // their own, placed under that converter's pins.
    assign slots_live = |lane_live;
    assign dac_load = slots_live | dac_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dac_live <= 1'b0;
        end else begin
            dac_live <= slots_live;
        end
    end

    for (genvar c = 0; c < 2 * LANES; c++) begin : g_converter
        logic [63:0] data;

        jrx_clock_gate u_gate (
            .clk     (clk),
            .enable  (dac_load | in_reset),
            .scan_en (scan_en),
            .gclk    (converter_clk[c])
        );

        always_ff @(posedge converter_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                data <= 64'd0;
            end else begin
                data <= mapped[64 * c +: 64];
            end
        end

        assign dac_data[64 * c +: 64] = data;
    end

endmodule
