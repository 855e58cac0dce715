// Burst decoder against a mutant of it, compared where the FEC datapath reads its results.
module jrx_fec_decoder_equivalence (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        syndrome_valid,
    input  logic [3:0]  syndrome_slot,
    input  logic [25:0] syndrome,
    input  logic        restart_valid,
    input  logic [3:0]  restart_slot
);

    logic        design_valid;
    logic [3:0]  design_slot;
    logic        design_corrected;
    logic        design_uncorrectable;
    logic [11:0] design_top;
    logic [8:1]  design_pattern;
    logic        mutant_valid;
    logic [3:0]  mutant_slot;
    logic        mutant_corrected;
    logic        mutant_uncorrectable;
    logic [11:0] mutant_top;
    logic [8:1]  mutant_pattern;
    logic [2:0]  recent_valid;           // syndrome_valid of the last three cycles, [0] the latest

    jrx_fec_decoder u_design (
        .clk                  (clk),
        .rst_n                (rst_n),
        .syndrome_valid       (syndrome_valid),
        .syndrome_slot        (syndrome_slot),
        .syndrome             (syndrome),
        .restart_valid        (restart_valid),
        .restart_slot         (restart_slot),
        .result_valid         (design_valid),
        .result_slot          (design_slot),
        .result_corrected     (design_corrected),
        .result_uncorrectable (design_uncorrectable),
        .result_top           (design_top),
        .result_pattern       (design_pattern)
    );

    jrx_fec_decoder_mutant u_mutant (
        .clk                  (clk),
        .rst_n                (rst_n),
        .syndrome_valid       (syndrome_valid),
        .syndrome_slot        (syndrome_slot),
        .syndrome             (syndrome),
        .restart_valid        (restart_valid),
        .restart_slot         (restart_slot),
        .result_valid         (mutant_valid),
        .result_slot          (mutant_slot),
        .result_corrected     (mutant_corrected),
        .result_uncorrectable (mutant_uncorrectable),
        .result_top           (mutant_top),
        .result_pattern       (mutant_pattern)
    );

    // ENVIRONMENT
    // The syndrome unit never pulses syndrome_valid twice within four
    // cycles, which jrx_syndrome_spacing proves for any of its inputs. The
    // self-test leaves this out and must find a difference.
    initial recent_valid = 3'd0;

    always_ff @(posedge clk) begin
        recent_valid <= {recent_valid[1:0], syndrome_valid};
    end

`ifndef PROOF_UNSPACED
    always @* begin
        if (syndrome_valid)
            assume (recent_valid == 3'd0);
    end
`endif

    // RESULTS AS JRX_FEC READS THEM
    // The slot is registered every cycle, the flags only with result_valid,
    // and the burst only with a corrected result.
    always @* begin
        assert (design_valid == mutant_valid);
        assert (design_slot == mutant_slot);
        assert ((design_valid && design_corrected) == (mutant_valid && mutant_corrected));
        assert ((design_valid && design_uncorrectable) == (mutant_valid && mutant_uncorrectable));
        if (design_valid && design_corrected) begin
            assert (design_top == mutant_top);
            assert (design_pattern == mutant_pattern);
        end
    end

endmodule
