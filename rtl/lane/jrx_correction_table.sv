// Correction table holding the burst decided for each buffered multiblock, and the mask it puts on a word.
module jrx_correction_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         clear_valid,     // word 0 of clear_slot is being written
    input  logic [3:0]   clear_slot,
    input  logic         write_valid,
    input  logic [3:0]   write_slot,
    input  logic [11:0]  write_top,
    input  logic [8:1]   write_pattern,
    input  logic [3:0]   mask_slot,
    input  logic [3:0]   mask_word,
    output logic [127:0] mask
);

    // ENTRIES
    logic [15:0]       entry_valid;
    logic [11:0]       entry_top [16];
    logic [8:1]        entry_pattern [16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 16'd0;
        end else begin
            for (int e = 0; e < 16; e++) begin
                if (clear_valid && clear_slot == 4'(e)) begin
                    entry_valid[e] <= 1'b0;
                end else if (write_valid && write_slot == 4'(e)) begin
                    entry_valid[e] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_valid) begin
            entry_top[write_slot] <= write_top;
            entry_pattern[write_slot] <= write_pattern;
        end
    end

    // MASK
    // Bit b of word w is flipped by B[t] when 128 w + b = top - t. The pattern is reversed
    // and shifted by the low bits of top into a 136-bit window whose bits 8 to 135 cover
    // the word that holds B[0] and whose bits 0 to 7 spill into the end of the word before.
    logic        selected_valid;
    logic [11:0] selected_top;
    logic [8:1]  selected_pattern;
    logic [8:0]  reversed;
    logic [135:0] window;
    logic [4:0]  word;
    logic        in_word;
    logic        in_previous_word;
    logic [127:0] mask_next;
    logic        mask_live;               // the held mask can be non-zero
    logic        mask_load;

    assign selected_valid = entry_valid[mask_slot];
    assign selected_top = entry_top[mask_slot];
    assign selected_pattern = entry_pattern[mask_slot];

    always_comb begin
        reversed[8] = 1'b1;
        for (int t = 1; t < 9; t++) begin
            reversed[8 - t] = selected_pattern[t];
        end
    end

    assign window = 136'(reversed) << selected_top[6:0];

    assign word = {1'b0, mask_word};
    assign in_word = selected_valid && word == selected_top[11:7];
    assign in_previous_word = selected_valid && word + 5'd1 == selected_top[11:7];

    always_comb begin
        mask_next = 128'd0;
        if (in_word) begin
            mask_next = window[135:8];
        end else if (in_previous_word) begin
            mask_next[127:120] = window[7:0];
        end
    end

    // The mask register loads only while the new or the held mask can be
    // non-zero, so that it is clock-gated between corrections.
    assign mask_load = in_word | in_previous_word | mask_live;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_live <= 1'b0;
            mask      <= 128'd0;
        end else begin
            mask_live <= in_word | in_previous_word;
            if (mask_load) begin
                mask <= mask_next;
            end
        end
    end

endmodule
