// Read path of release 2.2 against that of 2.1, each with its own SRAM wrappers and the lane wiring of its release.
module jrx_read_path_equivalence (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rel_run,
    input  logic [3:0]   start_slot,
    input  logic [3:0]   start_slot_next,
    input  logic         wr_valid,
    input  logic [3:0]   wr_slot,
    input  logic [3:0]   wr_word,
    input  logic [127:0] wr_data,
    input  logic [127:0] mask,
    input  logic [127:0] memory_data       // entry at the read address
);

    logic         first;                   // first cycle of the trace
    logic [7:0]   gold_address;
    logic [127:0] gold_read_data;
    logic [3:0]   gold_mask_slot;
    logic [3:0]   gold_mask_word;
    logic         gold_released;
    logic         gold_overrun;
    logic [127:0] gold_out;
    logic [7:0]   power_address;
    logic         power_enable;
    logic [127:0] power_read_data;
    logic [3:0]   power_mask_slot;
    logic [3:0]   power_mask_word;
    logic         power_released;
    logic         power_overrun;
    logic [127:0] power_out;
    logic [3:0]   gold_read;               // B_DOUT of each SRAM loads on this edge
    logic [3:0]   power_read;
    logic         write_hit;               // this edge writes the entry at the read address
    logic [7:0]   last_address;            // read address at the last edge
    logic [127:0] last_entry;              // memory_data at the last edge
    logic         last_write;              // the last edge wrote the entry at last_address

    // RELEASE 2.1
    // The lane of 2.1 ties rd_en high.
    jrx_read_control_gold u_gold_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .rel_run         (rel_run),
        .start_slot      (start_slot),
        .start_slot_next (start_slot_next),
        .wr_valid        (wr_valid),
        .wr_slot         (wr_slot),
        .wr_word         (wr_word),
        .read_address    (gold_address),
        .mask_slot       (gold_mask_slot),
        .mask_word       (gold_mask_word),
        .read_released   (gold_released),
        .overrun         (gold_overrun)
    );

    jrx_sram_2p_256x32_gold u_gold_sram0 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[31:0]),
        .rd_en   (1'b1),
        .rd_addr (gold_address),
        .rd_data (gold_read_data[31:0])
    );

    jrx_sram_2p_256x32_gold u_gold_sram1 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[63:32]),
        .rd_en   (1'b1),
        .rd_addr (gold_address),
        .rd_data (gold_read_data[63:32])
    );

    jrx_sram_2p_256x32_gold u_gold_sram2 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[95:64]),
        .rd_en   (1'b1),
        .rd_addr (gold_address),
        .rd_data (gold_read_data[95:64])
    );

    jrx_sram_2p_256x32_gold u_gold_sram3 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[127:96]),
        .rd_en   (1'b1),
        .rd_addr (gold_address),
        .rd_data (gold_read_data[127:96])
    );

    jrx_descrambler_gold u_gold_descrambler (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_data (gold_read_data),
        .mask      (mask),
        .released  (gold_released),
        .out_data  (gold_out)
    );

    // RELEASE 2.2
    jrx_read_control u_power_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .rel_run         (rel_run),
        .start_slot      (start_slot),
        .start_slot_next (start_slot_next),
        .wr_valid        (wr_valid),
        .wr_slot         (wr_slot),
        .wr_word         (wr_word),
        .read_address    (power_address),
        .read_enable     (power_enable),
        .mask_slot       (power_mask_slot),
        .mask_word       (power_mask_word),
        .read_released   (power_released),
        .overrun         (power_overrun)
    );

    jrx_sram_2p_256x32 u_power_sram0 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[31:0]),
        .rd_en   (power_enable),
        .rd_addr (power_address),
        .rd_data (power_read_data[31:0])
    );

    jrx_sram_2p_256x32 u_power_sram1 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[63:32]),
        .rd_en   (power_enable),
        .rd_addr (power_address),
        .rd_data (power_read_data[63:32])
    );

    jrx_sram_2p_256x32 u_power_sram2 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[95:64]),
        .rd_en   (power_enable),
        .rd_addr (power_address),
        .rd_data (power_read_data[95:64])
    );

    jrx_sram_2p_256x32 u_power_sram3 (
        .clk     (clk),
        .wr_en   (wr_valid),
        .wr_addr ({wr_slot, wr_word}),
        .wr_data (wr_data[127:96]),
        .rd_en   (power_enable),
        .rd_addr (power_address),
        .rd_data (power_read_data[127:96])
    );

    jrx_descrambler u_power_descrambler (
        .clk       (clk),
        .rst_n     (rst_n),
        .read_data (power_read_data),
        .mask      (mask),
        .released  (power_released),
        .out_data  (power_out)
    );

    // ENVIRONMENT
    // Both copies power up in any state, each its own, and the trace starts
    // in reset. The mask is shared because the correction tables of both
    // releases give the same mask for the same mask_slot and mask_word.
    initial first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always @* begin
        if (first)
            assume (!rst_n);
    end

    // SRAM CONTENTS
    // memory_data is the entry at the read address before this edge's write,
    // and one entry serves both releases. That holds because port A writes
    // the same words in both and every 2.2 read is taken at the address that
    // 2.1 reads on the same edge (asserted below). An entry changes only when
    // written, so it repeats while the address stays and no write reaches it.
    // A read that meets a write to its entry is left free, to cover old, new
    // and undefined data.
    assign write_hit = wr_valid && {wr_slot, wr_word} == gold_address;

    always_ff @(posedge clk) begin
        last_address <= gold_address;
        last_entry   <= memory_data;
        last_write   <= write_hit;
    end

    always @* begin
        if (!first && gold_address == last_address && !last_write && !write_hit)
            assume (memory_data == last_entry);
        assume (u_gold_sram0.u_macro.memory_word == memory_data[31:0]);
        assume (u_gold_sram1.u_macro.memory_word == memory_data[63:32]);
        assume (u_gold_sram2.u_macro.memory_word == memory_data[95:64]);
        assume (u_gold_sram3.u_macro.memory_word == memory_data[127:96]);
        assume (u_power_sram0.u_macro.memory_word == memory_data[31:0]);
        assume (u_power_sram1.u_macro.memory_word == memory_data[63:32]);
        assume (u_power_sram2.u_macro.memory_word == memory_data[95:64]);
        assume (u_power_sram3.u_macro.memory_word == memory_data[127:96]);
    end

    // READS
    assign gold_read = {u_gold_sram3.u_macro.read, u_gold_sram2.u_macro.read,
                        u_gold_sram1.u_macro.read, u_gold_sram0.u_macro.read};
    assign power_read = {u_power_sram3.u_macro.read, u_power_sram2.u_macro.read,
                         u_power_sram1.u_macro.read, u_power_sram0.u_macro.read};

    always @* begin
        assert ((power_read & ~gold_read) == 4'd0);
        if (power_read[0])
            assert (u_power_sram0.u_macro.B_ADDR == u_gold_sram0.u_macro.B_ADDR);
        if (power_read[1])
            assert (u_power_sram1.u_macro.B_ADDR == u_gold_sram1.u_macro.B_ADDR);
        if (power_read[2])
            assert (u_power_sram2.u_macro.B_ADDR == u_gold_sram2.u_macro.B_ADDR);
        if (power_read[3])
            assert (u_power_sram3.u_macro.B_ADDR == u_gold_sram3.u_macro.B_ADDR);
    end

    // OUTPUTS
    always @* begin
        assert (gold_address == power_address);
        assert (gold_mask_slot == power_mask_slot);
        assert (gold_mask_word == power_mask_word);
        assert (gold_released == power_released);
        assert (gold_overrun == power_overrun);
        assert (gold_out == power_out);
    end

endmodule
