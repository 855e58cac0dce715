// Burst decoder that turns a syndrome into a burst position and pattern, or an uncorrectable flag.
module jrx_fec_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        syndrome_valid,
    input  logic [3:0]  syndrome_slot,
    input  logic [25:0] syndrome,
    input  logic        restart_valid,     // word 0 of restart_slot is being written
    input  logic [3:0]  restart_slot,
    output logic        result_valid,      // combinational, from the last stage
    output logic [3:0]  result_slot,
    output logic        result_corrected,
    output logic        result_uncorrectable,
    output logic [11:0] result_top,        // codeword index of the burst bit B[0]
    output logic [8:1]  result_pattern     // B[8:1], B[0] is always 1
);

    // p(x) = x^9 + x^4 + 1 less its x^9 term
    localparam logic [8:0] PRIMITIVE = 9'h011;

    // Column k is x^k mod p(x), for k = 0 to 25.
    function automatic logic [25:0][8:0] residue_matrix();
        logic [25:0][8:0] power;
        power[0] = 9'd1;
        for (int k = 1; k < 26; k++) begin
            power[k] = {power[k - 1][7:0], 1'b0} ^ (power[k - 1][8] ? PRIMITIVE : 9'd0);
        end
        return power;
    endfunction

    // Discrete logarithm to base x over p(x). Entry 0 is never used.
    function automatic logic [511:0][8:0] log_table();
        logic [511:0][8:0] logarithm;
        logic [8:0]        power;
        logarithm = '0;
        power = 9'd1;
        for (int j = 0; j < 511; j++) begin
            logarithm[power] = 9'(j);
            power = {power[7:0], 1'b0} ^ (power[8] ? PRIMITIVE : 9'd0);
        end
        return logarithm;
    endfunction

    localparam logic [25:0][8:0]  RESIDUE = residue_matrix();
    localparam logic [511:0][8:0] LOG = log_table();

    // Syndromes come at least 16 cycles apart and the pipeline is five stages deep. Each
    // stage register therefore loads only with its own valid and then holds, later stages
    // read any earlier stage directly, and one log table serves stages 1 and 2.

    // STAGE 1, ROTATION AND RESIDUE
    logic [16:0] folded;           // S mod (x^17 + 1)
    logic [8:0]  residue;          // S mod p(x)
    logic        found;
    logic [4:0]  rotation_found;
    logic [8:0]  pattern_found;
    logic [8:0]  log_address;
    logic [8:0]  log_value;

    assign folded = {syndrome[16:9], syndrome[8:0] ^ syndrome[25:17]};

    always_comb begin
        residue = 9'd0;
        for (int k = 0; k < 26; k++) begin
            residue = residue ^ (syndrome[k] ? RESIDUE[k] : 9'd0);
        end
    end

    // Rotation r turns the folded syndrome into B when B(0) = 1 and B has no bit above x^8.
    // At most one rotation can qualify, since 17 is at least 2 x 9 - 1.
    always_comb begin
        logic [16:0] rotated;
        found = 1'b0;
        rotation_found = 5'd0;
        pattern_found = 9'd0;
        for (int r = 0; r < 17; r++) begin
            rotated = (folded >> r) | (folded << (17 - r));
            if (rotated[0] && rotated[16:9] == 8'd0) begin
                found = 1'b1;
                rotation_found = rotation_found | 5'(r);
                pattern_found = pattern_found | rotated[8:0];
            end
        end
    end

    logic       stage1_valid;
    logic       stage1_clean;      // zero syndrome
    logic       stage1_failed;     // no rotation or a zero residue
    logic [4:0] rotation;
    logic [8:0] pattern;
    logic [8:0] log_residue;

    // shared log table
    assign log_address = syndrome_valid ? residue : pattern;
    assign log_value = LOG[log_address];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= syndrome_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (syndrome_valid) begin
            stage1_clean <= syndrome == 26'd0;
            stage1_failed <= !found || residue == 9'd0;
            rotation <= rotation_found;
            pattern <= pattern_found;
            log_residue <= log_value;
        end
    end

    // STAGE 2, LOG OF THE PATTERN
    logic       stage2_valid;
    logic [8:0] log_pattern;
    logic [3:0] degree;
    logic [3:0] degree_found;

    always_comb begin
        degree_found = 4'd0;
        for (int t = 1; t < 9; t++) begin
            if (pattern[t]) begin
                degree_found = 4'(t);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            log_pattern <= log_value;
            degree <= degree_found;
        end
    end

    // STAGE 3, POSITION MOD 511
    logic       stage3_valid;
    logic [9:0] log_sum;
    logic [8:0] position_511;

    // l = log(S) - log(B) mod 511, by an end-around carry
    assign log_sum = {1'b0, log_residue} + {1'b0, ~log_pattern};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            position_511 <= log_sum[8:0] + 9'(log_sum[9] || log_sum[8:0] == 9'd511);
        end
    end

    // STAGE 4, CHINESE REMAINDER
    // The position is l + 511 k with k = (r - l) mod 17, because 511 mod 17 = 1. With
    // 256 mod 17 = 1 and 16 mod 17 = -1, r - (l mod 17) is a sum of small fields.
    logic              stage4_valid;
    logic signed [6:0] crt_difference;  // -16 to 31
    logic [4:0]        multiple_found;
    logic [2:0]        multiple;        // k, when it is 4 or less
    logic              multiple_small;
    logic [9:0]        span;            // l + deg(B)

    assign crt_difference = 7'(rotation) - 7'(position_511[3:0]) + 7'(position_511[7:4]) - 7'(position_511[8]);

    always_comb begin
        if (crt_difference < 0) begin
            multiple_found = 5'(crt_difference + 7'sd17);
        end else if (crt_difference >= 7'sd17) begin
            multiple_found = 5'(crt_difference - 7'sd17);
        end else begin
            multiple_found = 5'(crt_difference);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (stage3_valid) begin
            multiple <= multiple_found[2:0];
            multiple_small <= multiple_found <= 5'd4;
            span <= {1'b0, position_511} + {6'd0, degree};
        end
    end

    // STAGE 5, BURST POSITION
    // Only k of 4 or less keeps 511 k inside the 2074-bit codeword. B[0] flips codeword
    // bit 2073 - l - 511 k, and the burst must not reach before bit 0.
    logic [11:0] top_base;
    logic        within_codeword;

    // 2073 - 511 k
    assign top_base = 12'd2073 - {multiple, 9'd0} + 12'(multiple);
    assign within_codeword = multiple_small && {2'd0, span} <= top_base;

    assign result_top = top_base - {3'd0, position_511};
    assign result_pattern = pattern[8:1];
    assign result_corrected = !stage1_clean && !stage1_failed && within_codeword;
    assign result_uncorrectable = !stage1_clean && !result_corrected;

    // STALE DECISIONS
    // A decision is dropped when word 0 of its slot is written while it is in the pipeline,
    // so that it never applies to the new multiblock.
    logic       live;
    logic [3:0] slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 1'b0;
            slot <= 4'd0;
        end else if (syndrome_valid) begin
            live <= !(restart_valid && restart_slot == syndrome_slot);
            slot <= syndrome_slot;
        end else if (restart_valid && restart_slot == slot) begin
            live <= 1'b0;
        end
    end

    assign result_valid = stage4_valid && live && !(restart_valid && restart_slot == slot);
    assign result_slot = slot;

endmodule
