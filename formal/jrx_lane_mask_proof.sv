// Write and read order of a lane that the FEC mutant proofs assume, under the release rule that the top guarantees.
module jrx_lane_mask_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        rel_run,
    input  logic [2:0]  cfg_emb_len,
    input  logic        sts_emb_lock,
    input  logic        sts_start,
    input  logic        wr_valid,
    input  logic [3:0]  wr_slot,
    input  logic [3:0]  wr_word,
    input  logic [3:0]  mask_slot,
    input  logic        running,
    input  logic        sampled,
    input  logic        read_released,
    input  logic [7:0]  read_address,
    input  logic        lane_locked,
    input  logic        emb_len_changed,
    input  logic        decided,
    input  logic [3:0]  dec_slot,
    input  logic [3:0]  start_slot,
    input  logic [3:0]  start_slot_next
);

    logic        first;
    logic        allowed;
    logic [15:0] fresh;
    logic [15:0] fresh_pair;
    logic        pair_holds;
    logic [4:0]  streak;                 // slots entered in a row with a write of word 0, up to 16
    logic        used;
    logic [1:0]  used_q;                 // [0] one cycle ago
    logic        reset_n_q;
    logic [1:0]  rst_n_q;                // [0] one cycle ago
    logic [3:0]  wr_slot_q;
    logic        tracking;               // start_slot holds a start decided under the present lock
    logic [3:0]  read_slot;
    logic [3:0]  streak_slot;            // the slot that the streak ends with
    logic        order_holds;
    logic        mask_holds;
    logic        streak_holds;
    logic        start_holds;
    logic        read_holds;

    initial begin
        first    = 1'b1;
        tracking = 1'b0;
    end

    always_ff @(posedge clk) begin
        first   <= 1'b0;
        rst_n_q <= {rst_n_q[0], rst_n};
    end

    jrx_release_rule u_rule (
        .clk          (clk),
        .sts_emb_lock (sts_emb_lock),
        .sts_start    (sts_start),
        .emb_len      (cfg_emb_len),
        .allowed      (allowed)
    );

    // ENVIRONMENT
    // Besides the release rule, the top releases no lane within two cycles
    // of its reset ending (jrx_release_reset_proof).
    always @* begin
        if (first)
            assume (!rst_n);
        assume (!test_mode);
        assume (!scan_en);
`ifdef PROOF_EMB_LEN
        assume (cfg_emb_len == 3'(`PROOF_EMB_LEN));
`endif
        if (rst_n && rel_run)
            assume (allowed && rst_n_q == 2'b11);
    end

    // FRESH SLOTS
    jrx_fresh_slots u_fresh (
        .clk        (clk),
        .rst_n      (reset_n),
        .wr_valid   (wr_valid),
        .wr_slot    (wr_slot),
        .wr_word    (wr_word),
        .fresh      (fresh),
        .fresh_pair (fresh_pair)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            streak <= 5'd0;
        else if (wr_word == 4'd0)
            streak <= !wr_valid ? 5'd0 : (streak == 5'd16) ? streak : streak + 5'd1;
    end

    // GUARANTEES
    // The mask fetched in a cycle with sampled or running reaches a
    // released word, as itself or through the descrambler history.
    assign used = sampled | running;

    always_ff @(posedge clk) begin
        reset_n_q <= reset_n;
        wr_slot_q <= wr_slot;
        used_q    <= {used_q[0], used};
    end

    // The self-test also asks for a streak of 16 slots, which a release
    // soon after lock does not have.
`ifdef PROOF_MASK_SELF_TEST
    assign mask_holds = !used || fresh[mask_slot] && streak == 5'd16;
`else
    assign mask_holds = !used || fresh[mask_slot];
`endif

    // Words 0 and 1 of a used slot were written since the writer entered it,
    // which one of the mutants needs. Its proof has a task of its own.
`ifdef PROOF_PAIR
    always @* begin
        pair_holds = !used || fresh_pair[mask_slot];
        for (int k = 1; k < 16; k++)
            if (5'(k) < streak && !fresh_pair[streak_slot - 4'(k)])
                pair_holds = 1'b0;
    end
`else
    assign pair_holds = 1'b1;
`endif

    assign order_holds = !(reset_n && reset_n_q) || wr_slot == wr_slot_q || (wr_slot == wr_slot_q + 4'd1 && wr_word == 4'd0);

    // LEMMAS
    // The streak counts a slot from the edge after its word 0.
    assign streak_slot = wr_slot - 4'(wr_word == 4'd0);

    function automatic logic in_streak(input logic [3:0] slot);
        logic [3:0] behind;
        behind = streak_slot - slot;
        return {1'b0, behind} < streak;
    endfunction

    always_ff @(posedge clk) begin
        tracking <= reset_n & lane_locked & ~emb_len_changed & (decided | tracking);
    end

    assign read_slot = read_address[7:4];

    always @* begin
        streak_holds = !reset_n || (!(wr_valid && wr_word != 4'd0) || streak != 5'd0) && (!lane_locked || streak >= 5'd2);
        for (int k = 0; k < 16; k++)
            if (5'(k) < streak && !fresh[streak_slot - 4'(k)])
                streak_holds = 1'b0;
    end

    assign start_holds = !(reset_n && tracking) || in_streak(start_slot) && in_streak(start_slot - 4'd1);

    assign read_holds = !(reset_n && running && wr_valid) || in_streak(read_slot) && in_streak(mask_slot);

    always @* begin
        if (!first)
            assert (order_holds && mask_holds && (!read_released || used_q == 2'b11)
                    && (reset_n || !sts_emb_lock && !sts_start)
                    && streak_holds && start_holds && read_holds && pair_holds);
    end

endmodule
