// JESD204C receive link and transport layer with four lane partitions.
module jrx_top #(
    parameter int XBAR_SLOTS = 32
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // SERDES
    input  logic [131:0] lane0_sd_data,
    input  logic         lane0_sd_ready,
    output logic         lane0_sd_reset,
    output logic         lane0_sd_polarity,
    input  logic [131:0] lane1_sd_data,
    input  logic         lane1_sd_ready,
    output logic         lane1_sd_reset,
    output logic         lane1_sd_polarity,
    input  logic [131:0] lane2_sd_data,
    input  logic         lane2_sd_ready,
    output logic         lane2_sd_reset,
    output logic         lane2_sd_polarity,
    input  logic [131:0] lane3_sd_data,
    input  logic         lane3_sd_ready,
    output logic         lane3_sd_reset,
    output logic         lane3_sd_polarity,

    // SYSREF
    input  logic         sysref,

    // CONVERTER BUS
    output logic [511:0] dac_data,
    output logic         dac_valid,

    // REGISTER PORT
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [11:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // TEST
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out
);

    logic              core_rst_sync_n;
    logic              reg_rst_sync_n;

    logic              acc_valid;
    logic              acc_write;
    logic [11:2]       acc_addr;
    logic [31:0]       acc_wdata;
    logic [31:0]       rd_data;

    logic [3:0]        lane_en;
    logic [3:0]        lane_clock_en;
    logic              realign_en;
    logic [2:0]        emb_len;
    logic [3:0][2:0]   emb_len_lane;
    logic [6:0]        offset;
    logic [6:0]        ref_phase;
    logic [3:0]        polarity;
    logic [3:0]        sd_reset;
    logic              emb_len_changed;
    logic              config_changed;

    logic [6:0]        lemc;
    logic              lemc_last;
    logic              aligned;
    logic              restart;
    logic              realign;
    logic              mismatch;
    logic              sysref_found;

    logic [3:0]        lane_rst_n;
    logic [3:0]        rel_run;
    logic              running;
    logic              word_valid;
    logic [3:0][6:0]   phase;
    logic [3:0]        phase_valid;
    logic [3:0]        emb_lock_q;
    logic [3:0]        overrun_q;
    logic [3:0]        lock_loss;
    logic              align_err;

    logic [3:0]        sts_header_lock;
    logic [3:0]        sts_mb_lock;
    logic [3:0]        sts_emb_lock;
    logic [3:0]        sts_start;
    logic [3:0]        sts_corrected;
    logic [3:0]        sts_uncorrectable;
    logic [3:0]        sts_overrun;
    logic [3:0][127:0] lane_data;
    logic [3:0][127:0] station_data;
    logic [3:0]        station_live;

    logic [7:0]        sel_write;
    logic              commit_set;
    logic              commit;
    logic [7:0][31:0]  sel_word;

    // RESETS
    jrx_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    jrx_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_sync_n)
    );

    jrx_lane_reset u_lane_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .lane_en    (lane_en),
        .lane_rst_n (lane_rst_n)
    );

    // Every lane clock runs while the core reset is asserted, so that a
    // disabled lane is also reset by clock edges and never keeps a state
    // from before the reset.
    assign lane_clock_en = lane_en | {4{~core_rst_sync_n}};

    // REGISTER PORT AND BLOCK
    jrx_reg_port u_reg_port (
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_sync_n),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .core_rst_in_n (core_rst_n),
        .acc_valid     (acc_valid),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .rd_data       (rd_data)
    );

    jrx_regs u_regs (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .acc_valid         (acc_valid),
        .acc_write         (acc_write),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata),
        .rd_data           (rd_data),
        .lane_en           (lane_en),
        .realign_en        (realign_en),
        .emb_len           (emb_len),
        .emb_len_lane      (emb_len_lane),
        .offset            (offset),
        .ref_phase         (ref_phase),
        .polarity          (polarity),
        .sd_reset          (sd_reset),
        .emb_len_changed   (emb_len_changed),
        .config_changed    (config_changed),
        .aligned           (aligned),
        .running           (running),
        .sts_header_lock   (sts_header_lock),
        .sts_mb_lock       (sts_mb_lock),
        .emb_lock_q        (emb_lock_q),
        .phase             (phase),
        .phase_valid       (phase_valid),
        .align_err         (align_err),
        .realign           (realign),
        .mismatch          (mismatch),
        .sysref_found      (sysref_found),
        .overrun_q         (overrun_q),
        .lock_loss         (lock_loss),
        .sts_corrected     (sts_corrected),
        .sts_uncorrectable (sts_uncorrectable),
        .sel_write         (sel_write),
        .commit_set        (commit_set),
        .commit            (commit),
        .sel_word          (sel_word)
    );

    // SYSREF AND LEMC
    jrx_lemc u_lemc (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .sysref          (sysref),
        .emb_len         (emb_len),
        .realign_en      (realign_en),
        .emb_len_changed (emb_len_changed),
        .lemc            (lemc),
        .lemc_last       (lemc_last),
        .aligned         (aligned),
        .restart         (restart),
        .realign         (realign),
        .mismatch        (mismatch),
        .edge_found      (sysref_found)
    );

    // RELEASE CONTROLLER
    jrx_release u_release (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .lemc           (lemc),
        .lemc_last      (lemc_last),
        .aligned        (aligned),
        .restart        (restart),
        .realign        (realign),
        .lane_en        (lane_en),
        .emb_len        (emb_len),
        .offset         (offset),
        .ref_phase      (ref_phase),
        .config_changed (config_changed),
        .sts_start      (sts_start),
        .sts_emb_lock   (sts_emb_lock),
        .sts_overrun    (sts_overrun),
        .rel_run        (rel_run),
        .running        (running),
        .word_valid     (word_valid),
        .dac_valid      (dac_valid),
        .phase          (phase),
        .phase_valid    (phase_valid),
        .emb_lock_q     (emb_lock_q),
        .overrun_q      (overrun_q),
        .lock_loss      (lock_loss),
        .align_err      (align_err)
    );

    // LANE PARTITIONS
    jrx_lane u_lane0 (
        .core_clk          (core_clk),
        .rst_n             (lane_rst_n[0]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0]),
        .sd_data           (lane0_sd_data),
        .sd_ready          (lane0_sd_ready),
        .sd_reset          (lane0_sd_reset),
        .sd_polarity       (lane0_sd_polarity),
        .cfg_enable        (lane_clock_en[0]),
        .cfg_emb_len       (emb_len_lane[0]),
        .cfg_polarity      (polarity[0]),
        .cfg_sd_reset      (sd_reset[0]),
        .rel_run           (rel_run[0]),
        .sts_header_lock   (sts_header_lock[0]),
        .sts_mb_lock       (sts_mb_lock[0]),
        .sts_emb_lock      (sts_emb_lock[0]),
        .sts_start         (sts_start[0]),
        .sts_corrected     (sts_corrected[0]),
        .sts_uncorrectable (sts_uncorrectable[0]),
        .sts_overrun       (sts_overrun[0]),
        .out_data          (lane_data[0])
    );

    jrx_lane u_lane1 (
        .core_clk          (core_clk),
        .rst_n             (lane_rst_n[1]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4]),
        .sd_data           (lane1_sd_data),
        .sd_ready          (lane1_sd_ready),
        .sd_reset          (lane1_sd_reset),
        .sd_polarity       (lane1_sd_polarity),
        .cfg_enable        (lane_clock_en[1]),
        .cfg_emb_len       (emb_len_lane[1]),
        .cfg_polarity      (polarity[1]),
        .cfg_sd_reset      (sd_reset[1]),
        .rel_run           (rel_run[1]),
        .sts_header_lock   (sts_header_lock[1]),
        .sts_mb_lock       (sts_mb_lock[1]),
        .sts_emb_lock      (sts_emb_lock[1]),
        .sts_start         (sts_start[1]),
        .sts_corrected     (sts_corrected[1]),
        .sts_uncorrectable (sts_uncorrectable[1]),
        .sts_overrun       (sts_overrun[1]),
        .out_data          (lane_data[1])
    );

    jrx_lane u_lane2 (
        .core_clk          (core_clk),
        .rst_n             (lane_rst_n[2]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8]),
        .sd_data           (lane2_sd_data),
        .sd_ready          (lane2_sd_ready),
        .sd_reset          (lane2_sd_reset),
        .sd_polarity       (lane2_sd_polarity),
        .cfg_enable        (lane_clock_en[2]),
        .cfg_emb_len       (emb_len_lane[2]),
        .cfg_polarity      (polarity[2]),
        .cfg_sd_reset      (sd_reset[2]),
        .rel_run           (rel_run[2]),
        .sts_header_lock   (sts_header_lock[2]),
        .sts_mb_lock       (sts_mb_lock[2]),
        .sts_emb_lock      (sts_emb_lock[2]),
        .sts_start         (sts_start[2]),
        .sts_corrected     (sts_corrected[2]),
        .sts_uncorrectable (sts_uncorrectable[2]),
        .sts_overrun       (sts_overrun[2]),
        .out_data          (lane_data[2])
    );

    jrx_lane u_lane3 (
        .core_clk          (core_clk),
        .rst_n             (lane_rst_n[3]),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12]),
        .sd_data           (lane3_sd_data),
        .sd_ready          (lane3_sd_ready),
        .sd_reset          (lane3_sd_reset),
        .sd_polarity       (lane3_sd_polarity),
        .cfg_enable        (lane_clock_en[3]),
        .cfg_emb_len       (emb_len_lane[3]),
        .cfg_polarity      (polarity[3]),
        .cfg_sd_reset      (sd_reset[3]),
        .rel_run           (rel_run[3]),
        .sts_header_lock   (sts_header_lock[3]),
        .sts_mb_lock       (sts_mb_lock[3]),
        .sts_emb_lock      (sts_emb_lock[3]),
        .sts_start         (sts_start[3]),
        .sts_corrected     (sts_corrected[3]),
        .sts_uncorrectable (sts_uncorrectable[3]),
        .sts_overrun       (sts_overrun[3]),
        .out_data          (lane_data[3])
    );

    // The top's own chains are stitched by the flow.
    assign scan_out[19:16] = 4'd0;

    // BUS STATIONS
    jrx_bus_station u_station0 (
        .clk      (core_clk),
        .in_data  (lane_data[0]),
        .out_data (station_data[0]),
        .live     (station_live[0])
    );

    jrx_bus_station u_station1 (
        .clk      (core_clk),
        .in_data  (lane_data[1]),
        .out_data (station_data[1]),
        .live     (station_live[1])
    );

    jrx_bus_station u_station2 (
        .clk      (core_clk),
        .in_data  (lane_data[2]),
        .out_data (station_data[2]),
        .live     (station_live[2])
    );

    jrx_bus_station u_station3 (
        .clk      (core_clk),
        .in_data  (lane_data[3]),
        .out_data (station_data[3]),
        .live     (station_live[3])
    );

    // CROSSBAR
    jrx_xbar #(
        .XBAR_SLOTS (XBAR_SLOTS)
    ) u_xbar (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .lane_slots (station_data),
        .lane_live  (station_live),
        .word_valid (word_valid),
        .emb_len    (emb_len),
        .sel_write  (sel_write),
        .sel_data   (acc_wdata),
        .commit_set (commit_set),
        .commit     (commit),
        .sel_word   (sel_word),
        .dac_data   (dac_data)
    );

endmodule
