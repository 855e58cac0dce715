// Syndrome of each multiblock codeword, dividing 128 payload bits a cycle by g(x).
module jrx_syndrome (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         wr_valid,
    input  logic [3:0]   wr_slot,
    input  logic [3:0]   wr_word,
    input  logic [127:0] wr_data,
    input  logic [1:0]   wr_header,
    output logic         syndrome_valid,   // one-cycle pulse
    output logic [3:0]   syndrome_slot,
    output logic [25:0]  syndrome          // bit k is the coefficient of x^k
);

    // g(x) less its x^26 term
    localparam logic [25:0] GENERATOR = 26'h0220211;

    // Row k lists the inputs whose sum is bit k of the next remainder. Inputs 0 to 25
    // are the remainder, inputs 26 + b are wr_data[b]. The rows come from stepping the
    // serial divider for x^26 m(x) mod g(x) once per data bit, bit 0 first.
    function automatic logic [25:0][153:0] division_matrix();
        logic [25:0][153:0] state;
        logic [153:0]       feedback;
        for (int k = 0; k < 26; k++) begin
            state[k] = 154'(1) << k;
        end
        for (int b = 0; b < 128; b++) begin
            feedback = state[25] ^ (154'(1) << (26 + b));
            for (int k = 25; k > 0; k--) begin
                state[k] = state[k - 1] ^ (GENERATOR[k] ? feedback : 154'(0));
            end
            state[0] = feedback;
        end
        return state;
    endfunction

    localparam logic [25:0][153:0] DIVISION = division_matrix();

    // SEQUENCE
    logic       run;            // the last word continued an unbroken run from a word 0
    logic       parity_run;     // unbroken since word 15 of the previous multiblock
    logic [7:0] last_position;  // slot and word of the last word
    logic       in_sequence;

    assign in_sequence = wr_valid && run && ({wr_slot, wr_word} == last_position + 8'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            parity_run <= 1'b0;
            last_position <= 8'd0;
            syndrome_valid <= 1'b0;
        end else begin
            run <= wr_valid && (wr_word == 4'd0 || in_sequence);
            parity_run <= in_sequence && (wr_word == 4'd0 || parity_run);
            last_position <= {wr_slot, wr_word};
            syndrome_valid <= in_sequence && parity_run && wr_word == 4'd12;
        end
    end

    // The parity of a multiblock ends with word 12 of the next one.
    assign syndrome_slot = last_position[7:4] - 4'd1;

    // DIVISION
    logic [25:0]  remainder;        // x^26 m(x) mod g(x) over the words so far
    logic [153:0] division_inputs;
    logic [25:0]  remainder_next;

    assign division_inputs = {wr_data, (wr_word == 4'd0) ? 26'd0 : remainder};

    always_comb begin
        for (int k = 0; k < 26; k++) begin
            remainder_next[k] = ^(DIVISION[k] & division_inputs);
        end
    end

    always_ff @(posedge clk) begin
        remainder <= remainder_next;
    end

    // PARITY
    // The received parity adds to the remainder. Rather than steer each header bit to its
    // own position, the register rotates by two every cycle and takes the two new bits at
    // the bottom. Thirteen rotations from word 0 to word 12 bring the remainder back into
    // place and leave p[0] at x^25.
    logic [25:0] rotate_source;

    assign rotate_source = (wr_word == 4'd0) ? remainder : syndrome;

    always_ff @(posedge clk) begin
        syndrome <= {rotate_source[23:0], rotate_source[25:24]} ^ {24'd0, wr_header[0], wr_header[1]};
    end

endmodule
