// SYSREF capture and the local extended-multiblock counter.
module jrx_lemc (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       sysref,
    input  logic [2:0] emb_len,
    input  logic       realign_en,
    input  logic       emb_len_changed,  // pulse, one cycle after LINK changed
    output logic [6:0] lemc,
    output logic       lemc_last,
    output logic       aligned,
    output logic       restart,          // LEMC reloaded, decision phases are stale
    output logic       realign,
    output logic       mismatch,
    output logic       edge_found        // every SYSREF edge, accepted or ignored
);

    logic sysref_sample;
    logic sysref_delay;
    logic sysref_edge;
    logic accepted;
    logic first_align;
    logic disagree;

    // SYSREF SAMPLING
    // All three registers reset to 1, so that SYSREF high at the end of a
    // reset is not taken as an edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sysref_sample <= 1'b1;
            sysref_delay  <= 1'b1;
            sysref_edge   <= 1'b1;
        end else begin
            sysref_sample <= sysref;
            sysref_delay  <= sysref_sample;
            sysref_edge   <= sysref_delay;
        end
    end

    assign accepted   = sysref_delay & ~sysref_edge;
    assign edge_found = accepted;

    // EDGE CLASSES
    // A change of E in the same cycle wins over the edge.
    assign lemc_last   = lemc == {emb_len, 4'hf};
    assign first_align = accepted & ~aligned & ~emb_len_changed;
    assign disagree    = accepted & aligned & ~lemc_last & ~emb_len_changed;
    assign realign     = disagree & realign_en;
    assign mismatch    = disagree & ~realign_en;
    assign restart     = first_align | realign | emb_len_changed;

    // COUNTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lemc    <= 7'd0;
            aligned <= 1'b0;
        end else begin
            if (restart || lemc_last) begin
                lemc <= 7'd0;
            end else begin
                lemc <= lemc + 7'd1;
            end

            if (emb_len_changed) begin
                aligned <= 1'b0;
            end else if (first_align) begin
                aligned <= 1'b1;
            end
        end
    end

endmodule
