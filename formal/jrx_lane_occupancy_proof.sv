// Buffer occupancy of the lane under the release rule that the top guarantees.
module jrx_lane_occupancy_proof (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        rel_run,
    input  logic [2:0]  cfg_emb_len,
    input  logic        sts_emb_lock,
    input  logic        sts_start,
    input  logic        sts_overrun,
    input  logic        running,
    input  logic [2:0]  emb_len,
    input  logic        wr_valid,
    input  logic [3:0]  wr_slot,
    input  logic [3:0]  wr_word,
    input  logic [7:0]  read_address,
    input  logic        lane_locked,
    input  logic        emb_len_changed,
    input  logic        decided,
    input  logic [3:0]  slot,
    input  logic [3:0]  word,
    input  logic [2:0]  index,
    input  logic [3:0]  start_slot,
    input  logic [15:0] is_start
);

    localparam logic [7:0] LOWER    = 8'd36;
    localparam logic [7:0] DECISION = 8'd35;
`ifdef PROOF_SELF_TEST
    localparam logic [7:0] CHECKED  = 8'd34;    // one below the bound, which a run must reach
`else
    localparam logic [7:0] CHECKED  = 8'd35;
`endif

    logic       first;
    logic       allowed;
    logic [7:0] occupancy;
    logic [7:0] upper;
    logic       tracking;                // start_slot holds a start decided under the present lock
    logic [7:0] age;                     // entries from the start entry to the write counter
    logic [3:0] multiblocks;
    logic [3:0] emb_multiblocks;
    logic       steady;
    logic       bound_holds;
    logic       start_holds;
    logic       pattern_holds;

    initial begin
        first    = 1'b1;
        tracking = 1'b0;
    end

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    jrx_release_rule u_rule (
        .clk          (clk),
        .sts_emb_lock (sts_emb_lock),
        .sts_start    (sts_start),
        .emb_len      (cfg_emb_len),
        .allowed      (allowed)
    );

    // ENVIRONMENT
    always @* begin
        if (first)
            assume (!rst_n);
        assume (!test_mode);
        assume (!scan_en);
`ifdef PROOF_EMB_LEN
        assume (cfg_emb_len == 3'(`PROOF_EMB_LEN));
`endif
        if (rst_n && rel_run)
            assume (allowed);
    end

    // BOUND
    // E is taken from the lane's register on the edge that loads the start entry.
    always_ff @(posedge clk) begin
        if (rel_run && !running)
            upper <= {4'(emb_len) + 4'd1, 4'd0} + CHECKED;
    end

    assign occupancy = {wr_slot, wr_word} - read_address;

    assign bound_holds = !(rst_n && running && wr_valid) || (occupancy >= LOWER && occupancy <= upper);

    // START TRACKING
    // Where the newest decided start lies while the lane stays locked, and
    // which recent multiblocks are marked as starts. These are proved
    // together with the bound in one property, which makes it inductive.
    always_ff @(posedge clk) begin
        tracking <= rst_n & lane_locked & ~emb_len_changed & (decided | tracking);
    end

    assign age             = {slot, word} - {start_slot, 4'd0};
    assign multiblocks     = age[7:4];
    assign emb_multiblocks = 4'(emb_len) + 4'd1;
    assign steady          = rst_n && tracking && !emb_len_changed;

    assign start_holds = !steady || (age >= LOWER && age <= {emb_multiblocks, 4'd0} + DECISION);

    assign pattern_holds = !(steady && lane_locked)
                        || (4'(index) == multiblocks % emb_multiblocks
                            && is_start[slot - 4'd1] == ((multiblocks - 4'd1) % emb_multiblocks == 4'd0)
                            && is_start[slot - 4'd2] == ((multiblocks - 4'd2) % emb_multiblocks == 4'd0)
                            && (word == 4'd0 || is_start[slot] == (multiblocks % emb_multiblocks == 4'd0)));

    always @* begin
        if (!first)
            assert (bound_holds && start_holds && pattern_holds && !(rst_n && sts_overrun));
    end

endmodule
