// Release levels of the top against each lane's own reset, which the lane mask proof assumes.
module jrx_release_reset_proof (
    input  logic       clk,
    input  logic       core_rst_n,
    input  logic       test_mode,
    input  logic [3:0] lane_rst_n,
    input  logic [3:0] rel_run,
    input  logic [3:0] sts_emb_lock,
    input  logic [3:0] sts_start
);

`ifdef PROOF_RESET_SELF_TEST
    localparam int NEEDED = 64;          // more than the top guarantees with free lane status
`else
    localparam int NEEDED = 2;
`endif

    logic           first;
    logic [3:0][6:0] out_of_reset;       // cycles since the lane's reset ended, up to 127

    initial first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        for (int l = 0; l < 4; l++)
            if (!lane_rst_n[l])
                out_of_reset[l] <= 7'd0;
            else if (out_of_reset[l] != 7'd127)
                out_of_reset[l] <= out_of_reset[l] + 7'd1;
    end

    // A lane in reset shows no lock and no start, which jrx_lane_mask_proof
    // proves for the lane. In shift mode no lane is ever reset, and the
    // proof is left out.
`ifndef PROOF_SHIFT
    always @* begin
        if (first)
            assume (!core_rst_n);
        assume (!test_mode);
        assume ((sts_emb_lock & ~lane_rst_n) == 4'd0);
        assume ((sts_start & ~lane_rst_n) == 4'd0);
    end

    // A lane is never released within two cycles of its reset ending.
    for (genvar l = 0; l < 4; l++) begin : g_lane
        always @* begin
            if (!first && lane_rst_n[l] && rel_run[l])
                assert (out_of_reset[l] >= 7'(NEEDED));
        end
    end
`endif

endmodule
