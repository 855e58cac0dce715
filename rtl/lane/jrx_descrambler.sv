// Read data register, FEC correction, descrambler and lane output register.
module jrx_descrambler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [127:0] read_data,     // SRAM B_DOUT
    input  logic [127:0] mask,          // correction of the word in the read-data register
    input  logic         released,      // that word was issued under rel_run
    output logic [127:0] out_data
);

    logic [127:0] scrambled;
    logic [127:0] corrected;
    logic [57:0]  state;                // corrected bits 127 to 70 of the word read before
    logic [185:0] stream;
    logic [127:0] payload;
    logic [127:0] samples;

    // READ DATA REGISTER
    // B_DOUT settles 5.32 ns after the clock at the slow corner, so this
    // register takes it directly.
    always_ff @(posedge clk) begin
        scrambled <= read_data;
    end

    // CORRECTION
    assign corrected = scrambled ^ mask;

    // DESCRAMBLER
    // d[k] = s[k] ^ s[k-39] ^ s[k-58], with s[k-58] at stream[k].
    assign stream = {corrected, state};

    always_comb begin
        for (int k = 0; k < 128; k++) begin
            payload[k] = stream[k + 58] ^ stream[k + 19] ^ stream[k];
        end
    end

    always_ff @(posedge clk) begin
        state <= corrected[127:70];
    end

    // SAMPLE ORDER
    // The first bit of each 16-bit sample is its most significant bit.
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            for (int t = 0; t < 16; t++) begin
                samples[16 * s + 15 - t] = payload[16 * s + t];
            end
        end
    end

    // LANE OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_data <= 128'd0;
        else if (released)
            out_data <= samples;
        else
            out_data <= 128'd0;
    end

endmodule
