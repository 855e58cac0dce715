// FEC datapath and read path against a mutant of them, under the write and read order that the lane guarantees.
module jrx_fec_equivalence (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         wr_valid,
    input  logic [3:0]   wr_slot,
    input  logic [3:0]   wr_word,
    input  logic [127:0] wr_data,
    input  logic [1:0]   wr_header,
    input  logic [3:0]   mask_slot,
    input  logic [3:0]   mask_word,
    input  logic         mask_used,         // the mask fetched for this slot reaches a released word
    input  logic [127:0] read_data,
    input  logic         released
);

    logic         design_dec_valid;
    logic [3:0]   design_dec_slot;
    logic         design_dec_corrected;
    logic         design_dec_uncorrectable;
    logic [127:0] design_mask;
    logic [127:0] design_out;
    logic         mutant_dec_valid;
    logic [3:0]   mutant_dec_slot;
    logic         mutant_dec_corrected;
    logic         mutant_dec_uncorrectable;
    logic [127:0] mutant_mask;
    logic [127:0] mutant_out;
    logic [15:0]  fresh;
    logic [15:0]  fresh_pair;
    logic         rst_n_q;
    logic [3:0]   wr_slot_q;
    logic [1:0]   used_q;                   // mask_used of the last two cycles, [0] the latest

    // DESIGN
    jrx_fec u_design_fec (
        .clk               (clk),
        .rst_n             (rst_n),
        .wr_valid          (wr_valid),
        .wr_slot           (wr_slot),
        .wr_word           (wr_word),
        .wr_data           (wr_data),
        .wr_header         (wr_header),
        .dec_valid         (design_dec_valid),
        .dec_slot          (design_dec_slot),
        .dec_corrected     (design_dec_corrected),
        .dec_uncorrectable (design_dec_uncorrectable),
        .mask_slot         (mask_slot),
        .mask_word         (mask_word),
        .mask              (design_mask)
    );

    jrx_descrambler u_design_descrambler (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_data (read_data),
        .mask      (design_mask),
        .released  (released),
        .out_data  (design_out)
    );

    // MUTANT
    jrx_fec_mutant u_mutant_fec (
        .clk               (clk),
        .rst_n             (rst_n),
        .wr_valid          (wr_valid),
        .wr_slot           (wr_slot),
        .wr_word           (wr_word),
        .wr_data           (wr_data),
        .wr_header         (wr_header),
        .dec_valid         (mutant_dec_valid),
        .dec_slot          (mutant_dec_slot),
        .dec_corrected     (mutant_dec_corrected),
        .dec_uncorrectable (mutant_dec_uncorrectable),
        .mask_slot         (mask_slot),
        .mask_word         (mask_word),
        .mask              (mutant_mask)
    );

    jrx_descrambler_mutant u_mutant_descrambler (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_data (read_data),
        .mask      (mutant_mask),
        .released  (released),
        .out_data  (mutant_out)
    );

    // ENVIRONMENT
    // jrx_lane_mask_proof proves each of these for the lane: the write slot
    // steps by one at word 0 only, every used mask comes from a slot whose
    // latest word 0 was written (words 0 and 1 with PROOF_PAIR), and a
    // released word used the masks of the two cycles before it.
    jrx_fresh_slots u_fresh (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_valid   (wr_valid),
        .wr_slot    (wr_slot),
        .wr_word    (wr_word),
        .fresh      (fresh),
        .fresh_pair (fresh_pair)
    );

    always_ff @(posedge clk) begin
        rst_n_q   <= rst_n;
        wr_slot_q <= wr_slot;
        used_q    <= {used_q[0], mask_used};
    end

    always @* begin
        if (rst_n && rst_n_q)
            assume (wr_slot == wr_slot_q || (wr_slot == wr_slot_q + 4'd1 && wr_word == 4'd0));
        if (mask_used)
            assume (fresh[mask_slot]);
`ifdef PROOF_PAIR
        if (mask_used)
            assume (fresh_pair[mask_slot]);
`endif
        if (released)
            assume (used_q == 2'b11);
    end

    // SYNDROME UNITS
    // The mutants leave the syndrome unit alone, so its two copies hold the
    // same state. Proved with the outputs, this spares the solver the
    // division's XOR network.
    always @* begin
        assert (u_design_fec.u_syndrome.run == u_mutant_fec.u_syndrome.run);
        assert (u_design_fec.u_syndrome.parity_run == u_mutant_fec.u_syndrome.parity_run);
        assert (u_design_fec.u_syndrome.last_position == u_mutant_fec.u_syndrome.last_position);
        assert (u_design_fec.u_syndrome.syndrome_valid == u_mutant_fec.u_syndrome.syndrome_valid);
        assert (u_design_fec.u_syndrome.remainder == u_mutant_fec.u_syndrome.remainder);
        assert (u_design_fec.u_syndrome.syndrome == u_mutant_fec.u_syndrome.syndrome);
    end

    // OUTPUTS OF THE LANE
    always @* begin
        assert (design_dec_valid == mutant_dec_valid);
        assert (design_dec_slot == mutant_dec_slot);
        assert (design_dec_corrected == mutant_dec_corrected);
        assert (design_dec_uncorrectable == mutant_dec_uncorrectable);
        assert (design_out == mutant_out);
    end

endmodule
