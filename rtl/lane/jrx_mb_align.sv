// Multiblock alignment on the pilot at the end of the sync-header stream.
module jrx_mb_align (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       header_locked,
    input  logic       first_bit,       // sync-header stream bit of the first block
    input  logic       second_bit,
    output logic       flip,
    output logic       locked,
    output logic [3:0] word,            // word of the gearbox output within its multiblock
    output logic [3:0] slot             // multiblock number mod 16
);

    // After a flip the gearbox needs two cycles for the new offset and the
    // bit history two more for its refill.
    localparam logic [2:0] FLIP_HOLD = 3'd4;

    typedef enum logic [1:0] {
        HUNT,
        VERIFY,
        LOCK
    } state_t;

    state_t     state;
    logic [3:0] recent;                 // earlier stream bits, [0] the latest
    logic [2:0] hold;
    logic [1:0] hits;                   // pilots in a row before lock
    logic [1:0] misses;                 // missing pilots in a row after lock
    logic       pilot_second;
    logic       pilot_first;
    logic       last_word;
    logic       searching;
    logic       candidate;

    // PILOT DETECTION
    assign pilot_second = (recent[2:0] == 3'b000) & ~first_bit & second_bit;
    assign pilot_first  = (recent == 4'b0000) & first_bit;
    assign last_word    = word == 4'd15;
    assign searching    = header_locked & (state == HUNT) & (hold == 3'd0);
    assign candidate    = searching & pilot_second;
    assign flip         = searching & pilot_first;
    assign locked       = state == LOCK;

    always_ff @(posedge clk) begin
        recent <= {recent[1:0], first_bit, second_bit};
    end

    // WORD AND SLOT COUNT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 4'd0;
            slot <= 4'd0;
        end else begin
            if (candidate)
                word <= 4'd0;
            else
                word <= word + 4'd1;
            if (candidate | last_word)
                slot <= slot + 4'd1;
        end
    end

    // LOCK STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= HUNT;
            hold   <= 3'd0;
            hits   <= 2'd0;
            misses <= 2'd0;
        end else if (!header_locked) begin
            state <= HUNT;
        end else begin
            if (flip)
                hold <= FLIP_HOLD;
            else if (hold != 3'd0)
                hold <= hold - 3'd1;

            case (state)
                HUNT: begin
                    if (candidate) begin
                        state <= VERIFY;
                        hits  <= 2'd1;
                    end
                end
                VERIFY: begin
                    if (last_word & ~pilot_second) begin
                        state <= HUNT;
                    end else if (last_word & (hits == 2'd3)) begin
                        state  <= LOCK;
                        misses <= 2'd0;
                    end else if (last_word) begin
                        hits <= hits + 2'd1;
                    end
                end
                default: begin
                    if (last_word & pilot_second)
                        misses <= 2'd0;
                    else if (last_word & (misses == 2'd3))
                        state <= HUNT;
                    else if (last_word)
                        misses <= misses + 2'd1;
                end
            endcase
        end
    end

endmodule
