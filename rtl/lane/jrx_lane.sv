// Lane partition: one JESD204C lane from SerDes word to corrected samples.
module jrx_lane (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    // SERDES
    input  logic [131:0] sd_data,
    input  logic         sd_ready,
    output logic         sd_reset,
    output logic         sd_polarity,

    // CONFIGURATION
    input  logic         cfg_enable,
    input  logic [2:0]   cfg_emb_len,
    input  logic         cfg_polarity,
    input  logic         cfg_sd_reset,

    // RELEASE
    input  logic         rel_run,

    // STATUS
    output logic         sts_header_lock,
    output logic         sts_mb_lock,
    output logic         sts_emb_lock,
    output logic         sts_start,
    output logic         sts_corrected,
    output logic         sts_uncorrectable,
    output logic         sts_overrun,

    // SAMPLES
    output logic [127:0] out_data
);

endmodule
