// FEC of one lane, from the written words to the correction mask of a buffered word.
module jrx_fec (
    input  logic         clk,
    input  logic         rst_n,
    // WRITE SIDE
    input  logic         wr_valid,
    input  logic [3:0]   wr_slot,            // multiblock number mod 16
    input  logic [3:0]   wr_word,            // entry within the multiblock
    input  logic [127:0] wr_data,            // scrambled payload, bit 0 first
    input  logic [1:0]   wr_header,          // sync-header stream bits 2w and 2w + 1
    // DECISIONS
    output logic         dec_valid,
    output logic [3:0]   dec_slot,
    output logic         dec_corrected,
    output logic         dec_uncorrectable,
    // READ SIDE
    input  logic [3:0]   mask_slot,
    input  logic [3:0]   mask_word,
    output logic [127:0] mask
);

    logic        syndrome_valid;
    logic [3:0]  syndrome_slot;
    logic [25:0] syndrome;
    logic        restart_valid;
    logic        result_valid;
    logic [3:0]  result_slot;
    logic        result_corrected;
    logic        result_uncorrectable;
    logic [11:0] result_top;
    logic [8:1]  result_pattern;

    assign restart_valid = wr_valid && wr_word == 4'd0;

    jrx_syndrome u_syndrome (
        .clk            (clk),
        .rst_n          (rst_n),
        .wr_valid       (wr_valid),
        .wr_slot        (wr_slot),
        .wr_word        (wr_word),
        .wr_data        (wr_data),
        .wr_header      (wr_header),
        .syndrome_valid (syndrome_valid),
        .syndrome_slot  (syndrome_slot),
        .syndrome       (syndrome)
    );

    jrx_fec_decoder u_decoder (
        .clk                  (clk),
        .rst_n                (rst_n),
        .syndrome_valid       (syndrome_valid),
        .syndrome_slot        (syndrome_slot),
        .syndrome             (syndrome),
        .restart_valid        (restart_valid),
        .restart_slot         (wr_slot),
        .result_valid         (result_valid),
        .result_slot          (result_slot),
        .result_corrected     (result_corrected),
        .result_uncorrectable (result_uncorrectable),
        .result_top           (result_top),
        .result_pattern       (result_pattern)
    );

    // DECISION
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_slot <= 4'd0;
            dec_corrected <= 1'b0;
            dec_uncorrectable <= 1'b0;
        end else begin
            dec_valid <= result_valid;
            dec_slot <= result_slot;
            dec_corrected <= result_valid && result_corrected;
            dec_uncorrectable <= result_valid && result_uncorrectable;
        end
    end

    jrx_correction_table u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear_valid   (restart_valid),
        .clear_slot    (wr_slot),
        .write_valid   (result_valid && result_corrected),
        .write_slot    (result_slot),
        .write_top     (result_top),
        .write_pattern (result_pattern),
        .mask_slot     (mask_slot),
        .mask_word     (mask_word),
        .mask          (mask)
    );

endmodule
