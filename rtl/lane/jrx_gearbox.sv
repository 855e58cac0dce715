// Gearbox that cuts two whole 66-bit blocks a cycle out of the SerDes words.
module jrx_gearbox (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [131:0] data,      // port register, bit 0 first in time
    input  logic         slip,      // block boundary one bit later
    input  logic         flip,      // block boundary one block later or earlier
    output logic [131:0] blocks     // first block in [65:0]
);

    localparam int WORD   = 132;
    localparam int WINDOW = 2 * WORD - 1;
    localparam int MIDDLE = WORD + 15;

    logic [7:0]        offset;          // 0 to 131
    logic [7:0]        offset_next;
    logic [7:4]        coarse_offset [4];
    logic [WORD-1:1]   previous;
    logic [WINDOW-1:0] window;
    logic [WINDOW-1:0] shift128;
    logic [WINDOW-1:0] shift64;
    logic [WINDOW-1:0] shift32;
    logic [WINDOW-1:0] shift16;
    logic [MIDDLE-1:0] middle;
    logic [3:0]        middle_offset [4];
    logic [MIDDLE-1:0] shift8;
    logic [MIDDLE-1:0] shift4;
    logic [MIDDLE-1:0] shift2;
    logic [WORD-1:0]   fine;

    // OFFSET
    // A slip from 131 wraps to 0, which moves the window back by 131 bits and
    // so forward by one bit within the block.
    always_comb begin
        offset_next = offset;
        if (slip) begin
            if (offset == 8'd131)
                offset_next = 8'd0;
            else
                offset_next = offset + 8'd1;
        end else if (flip) begin
            if (offset >= 8'd66)
                offset_next = offset - 8'd66;
            else
                offset_next = offset + 8'd66;
        end
    end

    // The shift amount is held in four copies, each selecting for every
    // fourth bit, so that no select needs a long buffer tree.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset <= 8'd0;
            for (int q = 0; q < 4; q++) begin
                coarse_offset[q] <= 4'd0;
            end
        end else begin
            offset <= offset_next;
            for (int q = 0; q < 4; q++) begin
                coarse_offset[q] <= offset_next[7:4];
            end
        end
    end

    // WINDOW OF THE LAST 263 BITS
    always_ff @(posedge clk) begin
        previous <= data[WORD-1:1];
    end

    assign window = {data, previous};

    // COARSE SHIFT
    always_comb begin
        for (int j = 0; j < WINDOW; j++) begin
            if (coarse_offset[j % 4][7] && j + 128 < WINDOW)
                shift128[j] = window[j + 128];
            else
                shift128[j] = window[j];
        end
        for (int j = 0; j < WINDOW; j++) begin
            if (coarse_offset[j % 4][6] && j + 64 < WINDOW)
                shift64[j] = shift128[j + 64];
            else
                shift64[j] = shift128[j];
        end
        for (int j = 0; j < WINDOW; j++) begin
            if (coarse_offset[j % 4][5] && j + 32 < WINDOW)
                shift32[j] = shift64[j + 32];
            else
                shift32[j] = shift64[j];
        end
        for (int j = 0; j < WINDOW; j++) begin
            if (coarse_offset[j % 4][4] && j + 16 < WINDOW)
                shift16[j] = shift32[j + 16];
            else
                shift16[j] = shift32[j];
        end
    end

    always_ff @(posedge clk) begin
        middle <= shift16[MIDDLE-1:0];
        for (int q = 0; q < 4; q++) begin
            middle_offset[q] <= offset[3:0];
        end
    end

    // FINE SHIFT
    always_comb begin
        for (int j = 0; j < MIDDLE; j++) begin
            if (middle_offset[j % 4][3] && j + 8 < MIDDLE)
                shift8[j] = middle[j + 8];
            else
                shift8[j] = middle[j];
        end
        for (int j = 0; j < MIDDLE; j++) begin
            if (middle_offset[j % 4][2] && j + 4 < MIDDLE)
                shift4[j] = shift8[j + 4];
            else
                shift4[j] = shift8[j];
        end
        for (int j = 0; j < MIDDLE; j++) begin
            if (middle_offset[j % 4][1] && j + 2 < MIDDLE)
                shift2[j] = shift4[j + 2];
            else
                shift2[j] = shift4[j];
        end
        for (int j = 0; j < WORD; j++) begin
            if (middle_offset[j % 4][0])
                fine[j] = shift2[j + 1];
            else
                fine[j] = shift2[j];
        end
    end

    always_ff @(posedge clk) begin
        blocks <= fine;
    end

endmodule
