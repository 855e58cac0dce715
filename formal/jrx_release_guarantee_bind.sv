bind jrx_top jrx_release_guarantee_proof u_release_guarantee_proof (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .lane_rst_n   (lane_rst_n),
    .rel_run      (rel_run),
    .sts_emb_lock (sts_emb_lock),
    .sts_start    (sts_start),
    .emb_len_lane (emb_len_lane)
);
