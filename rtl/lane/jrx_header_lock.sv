// Sync-header lock over the two blocks that the gearbox delivers each cycle.
module jrx_header_lock (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ready,           // registered sd_ready
    input  logic [1:0] first_header,    // b[1:0] of the first block
    input  logic [1:0] second_header,
    output logic       slip,
    output logic       locked
);

    // Headers are judged only once the gearbox output holds data taken
    // after the event: three cycles after the port register, two after a
    // change of offset.
    localparam logic [1:0] READY_HOLD = 2'd3;
    localparam logic [1:0] SLIP_HOLD  = 2'd2;

    logic        first_valid;
    logic        second_valid;
    logic        pair_valid;
    logic [1:0]  hold;
    logic        judge;
    logic [4:0]  good_pairs;            // valid pairs in a row while unlocked
    logic [63:0] history;               // invalid flags of the last 64 headers
    logic [3:0]  bad_count;             // invalid headers in history, below 16 while locked
    logic [1:0]  entering;              // invalid headers entering the window
    logic [1:0]  leaving;               // invalid headers leaving it
    logic        lose;

    // HEADER CHECK
    assign first_valid  = first_header[0] ^ first_header[1];
    assign second_valid = second_header[0] ^ second_header[1];
    assign pair_valid   = first_valid & second_valid;
    assign judge        = ready & (hold == 2'd0);

    // SLIDING WINDOW OF 64 HEADERS
    // The count stays below 16 while locked, so the window reaches 16 only
    // when one more invalid header enters than leaves from 15, or two more
    // from 14.
    assign entering = {1'b0, ~first_valid} + {1'b0, ~second_valid};
    assign leaving  = {1'b0, history[63]} + {1'b0, history[62]};
    assign lose     = ((bad_count == 4'd15) & (entering > leaving))
                    | ((bad_count == 4'd14) & (entering == 2'd2) & (leaving == 2'd0));

    assign slip = judge & ((~locked & ~pair_valid) | (locked & lose));

    always_ff @(posedge clk) begin
        if (!locked) begin
            history   <= 64'd0;
            bad_count <= 4'd0;
        end else if (judge) begin
            history   <= {history[61:0], ~first_valid, ~second_valid};
            bad_count <= bad_count + {2'd0, entering} - {2'd0, leaving};
        end
    end

    // LOCK STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold       <= READY_HOLD;
            good_pairs <= 5'd0;
            locked     <= 1'b0;
        end else if (!ready) begin
            hold       <= READY_HOLD;
            good_pairs <= 5'd0;
            locked     <= 1'b0;
        end else if (hold != 2'd0) begin
            hold <= hold - 2'd1;
        end else if (slip) begin
            hold       <= SLIP_HOLD;
            good_pairs <= 5'd0;
            locked     <= 1'b0;
        end else if (!locked) begin
            good_pairs <= good_pairs + 5'd1;
            if (good_pairs == 5'd31)
                locked <= 1'b1;
        end
    end

endmodule
