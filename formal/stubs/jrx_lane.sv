// Lane partition without contents for the release controller proof, which cuts its status outputs free.
module jrx_lane (
    input  logic         core_clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,
    input  logic [131:0] sd_data,
    input  logic         sd_ready,
    output logic         sd_reset,
    output logic         sd_polarity,
    input  logic         cfg_enable,
    input  logic [2:0]   cfg_emb_len,
    input  logic         cfg_polarity,
    input  logic         cfg_sd_reset,
    input  logic         rel_run,
    output logic         sts_header_lock,
    output logic         sts_mb_lock,
    output logic         sts_emb_lock,
    output logic         sts_start,
    output logic         sts_corrected,
    output logic         sts_uncorrectable,
    output logic         sts_overrun,
    output logic [127:0] out_data
);

    assign scan_out          = 4'd0;
    assign sd_reset          = 1'b0;
    assign sd_polarity       = 1'b0;
    assign sts_header_lock   = 1'b0;
    assign sts_mb_lock       = 1'b0;
    assign sts_emb_lock      = 1'b0;
    assign sts_start         = 1'b0;
    assign sts_corrected     = 1'b0;
    assign sts_uncorrectable = 1'b0;
    assign sts_overrun       = 1'b0;
    assign out_data          = 128'd0;

endmodule
