bind jrx_top jrx_release_reset_proof u_release_reset_proof (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .lane_rst_n   (lane_rst_n),
    .rel_run      (rel_run),
    .sts_emb_lock (sts_emb_lock),
    .sts_start    (sts_start)
);
