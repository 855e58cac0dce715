// Release levels of the top against the release rule that the lane proof assumes.
module jrx_release_guarantee_proof (
    input  logic            clk,
    input  logic            core_rst_n,
    input  logic            test_mode,
    input  logic [3:0]      lane_rst_n,
    input  logic [3:0]      rel_run,
    input  logic [3:0]      sts_emb_lock,
    input  logic [3:0]      sts_start,
    input  logic [3:0][2:0] emb_len_lane
);

    logic       first;
    logic [3:0] allowed;

    initial first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // ENVIRONMENT
    // In shift mode the block starts from zeros and test mode holds every
    // reset inactive, so a lane runs whatever its reset input says.
    always @* begin
`ifdef PROOF_SHIFT
        assume (test_mode);
`else
        if (first)
            assume (!core_rst_n);
        assume (!test_mode);
`endif
    end

    // RULE PER LANE
    for (genvar l = 0; l < 4; l++) begin : g_lane
        jrx_release_rule u_rule (
            .clk          (clk),
            .sts_emb_lock (sts_emb_lock[l]),
            .sts_start    (sts_start[l]),
            .emb_len      (emb_len_lane[l]),
            .allowed      (allowed[l])
        );

        always @* begin
`ifdef PROOF_SHIFT
            if (!first && rel_run[l])
`else
            if (!first && lane_rst_n[l] && rel_run[l])
`endif
                assert (allowed[l]);
        end
    end

endmodule
