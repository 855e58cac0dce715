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

    logic         clk;
    logic         reset_n;
    logic         sd_reset_n_q;
    logic [131:0] sd_data_q;
    logic         sd_ready_q;
    logic [2:0]   emb_len;
    logic         emb_len_changed;

    logic [131:0] blocks;
    logic         slip;
    logic         flip;
    logic         header_locked;
    logic         mb_locked;
    logic         emb_locked;
    logic         aligned;
    logic         lane_locked;
    logic [3:0]   word;
    logic [3:0]   slot;
    logic         emb_start;

    logic         wr_valid;
    logic [3:0]   wr_slot;
    logic [3:0]   wr_word;
    logic [127:0] wr_data;
    logic [1:0]   wr_header;

    logic         dec_valid;
    logic [3:0]   dec_slot;
    logic         dec_corrected;
    logic         dec_uncorrectable;
    logic [3:0]   start_slot;
    logic [3:0]   start_slot_next;

    logic [7:0]   read_address;
    logic         read_enable;
    logic [127:0] read_data;
    logic [3:0]   mask_slot;
    logic [3:0]   mask_word;
    logic [127:0] mask;
    logic         read_released;

    // CLOCK AND RESET
    jrx_clock_gate u_clock_gate (
        .clk     (core_clk),
        .enable  (cfg_enable),
        .scan_en (scan_en),
        .gclk    (clk)
    );

    // Test mode holds the reset inactive, so that scan shift reaches every flop.
    assign reset_n = rst_n | test_mode;

    assign scan_out = 4'd0;

    // SERDES PORT REGISTERS
    always_ff @(posedge clk) begin
        sd_data_q <= sd_data;
    end

    // The SerDes reset request is stored inverted so that its reset state is
    // 0. A lane disabled from power-up has no clock, and a simulator that
    // starts every register at 0 then shows the request high without a
    // reset edge, as the hardware does.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sd_ready_q    <= 1'b0;
            sd_reset_n_q  <= 1'b0;
            sd_polarity   <= 1'b0;
        end else begin
            sd_ready_q    <= sd_ready;
            sd_reset_n_q  <= ~cfg_sd_reset;
            sd_polarity   <= cfg_polarity;
        end
    end

    assign sd_reset = ~sd_reset_n_q;

    // CONFIGURATION
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            emb_len         <= 3'd0;
            emb_len_changed <= 1'b0;
        end else begin
            emb_len         <= cfg_emb_len;
            emb_len_changed <= cfg_emb_len != emb_len;
        end
    end

    // GEARBOX AND LOCKS
    jrx_gearbox u_gearbox (
        .clk    (clk),
        .rst_n  (reset_n),
        .data   (sd_data_q),
        .slip   (slip),
        .flip   (flip),
        .blocks (blocks)
    );

    jrx_header_lock u_header_lock (
        .clk           (clk),
        .rst_n         (reset_n),
        .ready         (sd_ready_q),
        .first_header  (blocks[1:0]),
        .second_header (blocks[67:66]),
        .slip          (slip),
        .locked        (header_locked)
    );

    jrx_mb_align u_mb_align (
        .clk           (clk),
        .rst_n         (reset_n),
        .header_locked (header_locked),
        .first_bit     (blocks[1]),
        .second_bit    (blocks[67]),
        .flip          (flip),
        .locked        (mb_locked),
        .word          (word),
        .slot          (slot)
    );

    assign aligned = header_locked & mb_locked;

    jrx_emb_lock u_emb_lock (
        .clk       (clk),
        .rst_n     (reset_n),
        .mb_locked (aligned),
        .restart   (emb_len_changed),
        .emb_len   (emb_len),
        .word      (word),
        .eoemb     (blocks[1]),
        .locked    (emb_locked),
        .start     (emb_start)
    );

    assign lane_locked = aligned & emb_locked;

    // WRITE SIDE
    jrx_write_control u_write_control (
        .clk       (clk),
        .rst_n     (reset_n),
        .aligned   (aligned),
        .word      (word),
        .slot      (slot),
        .blocks    (blocks),
        .wr_valid  (wr_valid),
        .wr_slot   (wr_slot),
        .wr_word   (wr_word),
        .wr_data   (wr_data),
        .wr_header (wr_header)
    );

    // FEC DATAPATH
    jrx_fec u_fec (
        .clk               (clk),
        .rst_n             (reset_n),
        .wr_valid          (wr_valid),
        .wr_slot           (wr_slot),
        .wr_word           (wr_word),
        .wr_data           (wr_data),
        .wr_header         (wr_header),
        .dec_valid         (dec_valid),
        .dec_slot          (dec_slot),
        .dec_corrected     (dec_corrected),
        .dec_uncorrectable (dec_uncorrectable),
        .mask_slot         (mask_slot),
        .mask_word         (mask_word),
        .mask              (mask)
    );

    // START TRACKING
    jrx_start_tracker u_start_tracker (
        .clk             (clk),
        .rst_n           (reset_n),
        .locked          (lane_locked),
        .clear           (emb_len_changed),
        .word            (word),
        .slot            (slot),
        .start           (emb_start),
        .dec_valid       (dec_valid),
        .dec_slot        (dec_slot),
        .start_slot      (start_slot),
        .start_slot_next (start_slot_next),
        .start_pulse     (sts_start)
    );

    // ELASTIC BUFFER
    // SRAM k holds bits 32k+31 to 32k of the 128-bit entry at {slot, word}.
    jrx_sram_2p_256x32 u_sram0 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[31:0]),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data[31:0])
    );

    jrx_sram_2p_256x32 u_sram1 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[63:32]),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data[63:32])
    );

    jrx_sram_2p_256x32 u_sram2 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[95:64]),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data[95:64])
    );

    jrx_sram_2p_256x32 u_sram3 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[127:96]),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data[127:96])
    );

    // READ SIDE
    jrx_read_control u_read_control (
        .clk             (clk),
        .rst_n           (reset_n),
        .rel_run         (rel_run),
        .start_slot      (start_slot),
        .start_slot_next (start_slot_next),
        .wr_valid        (wr_valid),
        .wr_slot         (wr_slot),
        .wr_word         (wr_word),
        .read_address    (read_address),
        .read_enable     (read_enable),
        .mask_slot       (mask_slot),
        .mask_word       (mask_word),
        .read_released   (read_released),
        .overrun         (sts_overrun)
    );

    jrx_descrambler u_descrambler (
        .clk       (clk),
        .rst_n     (reset_n),
        .read_data (read_data),
        .mask      (mask),
        .released  (read_released),
        .out_data  (out_data)
    );

    // STATUS
    // The lock levels are registered together, so that an extended-multiblock
    // lock is never reported without the other two.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sts_header_lock   <= 1'b0;
            sts_mb_lock       <= 1'b0;
            sts_emb_lock      <= 1'b0;
            sts_corrected     <= 1'b0;
            sts_uncorrectable <= 1'b0;
        end else begin
            sts_header_lock   <= header_locked;
            sts_mb_lock       <= aligned;
            sts_emb_lock      <= lane_locked;
            sts_corrected     <= dec_valid & dec_corrected;
            sts_uncorrectable <= dec_valid & dec_uncorrectable;
        end
    end

endmodule
