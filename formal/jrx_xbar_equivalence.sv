// Bus stations and crossbar of release 2.2, with the crossbar's clock gates, against those of 2.1, with the same inputs at every step.
module jrx_xbar_equivalence #(
    parameter int XBAR_SLOTS = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [3:0][127:0] lane_words,
    input  logic         word_valid,
    input  logic [2:0]   emb_len,
    input  logic [7:0]   sel_write,
    input  logic [31:0]  sel_data,
    input  logic         commit_set
);

    logic             first;             // no clk edge yet
    logic [3:0][127:0] gold_slots;
    logic [3:0][127:0] power_slots;
    logic [3:0]        power_live;
    logic             gold_commit;
    logic [7:0][31:0] gold_sel_word;
    logic [511:0]     gold_dac_data;
    logic             power_commit;
    logic [7:0][31:0] power_sel_word;
    logic [511:0]     power_dac_data;

    // BUS STATIONS
    for (genvar l = 0; l < 4; l++) begin : g_station
        jrx_bus_station_gold u_gold (
            .clk      (clk),
            .in_data  (lane_words[l]),
            .out_data (gold_slots[l])
        );

        jrx_bus_station u_power (
            .clk      (clk),
            .in_data  (lane_words[l]),
            .out_data (power_slots[l]),
            .live     (power_live[l])
        );
    end

    // RELEASE 2.1
    jrx_xbar_gold #(
        .XBAR_SLOTS (XBAR_SLOTS)
    ) u_gold (
        .clk        (clk),
        .rst_n      (rst_n),
        .lane_slots (gold_slots),
        .word_valid (word_valid),
        .emb_len    (emb_len),
        .sel_write  (sel_write),
        .sel_data   (sel_data),
        .commit_set (commit_set),
        .commit     (gold_commit),
        .sel_word   (gold_sel_word),
        .dac_data   (gold_dac_data)
    );

    // RELEASE 2.2
    jrx_xbar #(
        .XBAR_SLOTS (XBAR_SLOTS)
    ) u_power (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .lane_slots (power_slots),
        .lane_live  (power_live),
        .word_valid (word_valid),
        .emb_len    (emb_len),
        .sel_write  (sel_write),
        .sel_data   (sel_data),
        .commit_set (commit_set),
        .commit     (power_commit),
        .sel_word   (power_sel_word),
        .dac_data   (power_dac_data)
    );

    // ENVIRONMENT
    // Every input, clk included, is free at each step of the solver, and
    // the gate latches see the same steps as the registers. Both copies
    // power up in any state, each its own, so rst_n is held low until the
    // first clk edge.
    initial first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first)
            assume (!rst_n);
    end

    // OUTPUTS
    always @* begin
        assert (gold_commit == power_commit);
        assert (gold_sel_word == power_sel_word);
        assert (gold_dac_data == power_dac_data);
    end

    // STATE
    // These are lemmas that pdr would otherwise have to find for itself. The
    // converter register is zero while dac_live is low, because the last
    // edge loaded it from lane slots that were all zero or held it at zero.
    always @* begin
        if (!first) begin
            assert (gold_slots == power_slots);
            for (int l = 0; l < 4; l++)
                assert (power_live[l] == |power_slots[l]);
        end
        assert (u_gold.word_count == u_power.word_count);
        assert (u_gold.active == u_power.active);
        if (!u_power.dac_live)
            assert (power_dac_data == 512'd0);
    end

endmodule
