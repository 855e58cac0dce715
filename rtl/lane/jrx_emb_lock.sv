// Extended-multiblock lock on the EoEMB bit of the sync-header stream.
module jrx_emb_lock (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       mb_locked,
    input  logic       restart,         // the number of multiblocks changed
    input  logic [2:0] emb_len,         // E - 1
    input  logic [3:0] word,
    input  logic       eoemb,           // first stream bit of the word, h[26] in word 13
    output logic       locked,
    output logic       start            // the current multiblock starts an extended multiblock
);

    typedef enum logic [1:0] {
        HUNT,
        VERIFY,
        LOCK
    } state_t;

    state_t     state;
    logic [2:0] index;                  // multiblock within the extended multiblock
    logic       good;                   // one whole extended multiblock seen while verifying
    logic       wrong;                  // EoEMB out of place in this extended multiblock
    logic       failed;                 // the previous extended multiblock was wrong
    logic       check;
    logic       last;

    assign check  = word == 4'd13;
    assign last   = index == emb_len;
    assign locked = state == LOCK;
    assign start  = locked & (index == 3'd0);

    // MULTIBLOCK INDEX
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 3'd0;
        end else if ((state == HUNT) & check & eoemb) begin
            index <= emb_len;
        end else if ((state == VERIFY) & check & eoemb & ~last) begin
            index <= emb_len;
        end else if (word == 4'd15) begin
            if (last)
                index <= 3'd0;
            else
                index <= index + 3'd1;
        end
    end

    // LOCK STATE
    // A wrong EoEMB while verifying restarts the count from the multiblock
    // that carried it, so a stray bit costs no more than the hunt would.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= HUNT;
            good   <= 1'b0;
            wrong  <= 1'b0;
            failed <= 1'b0;
        end else if (!mb_locked | restart) begin
            state <= HUNT;
        end else if (check) begin
            case (state)
                HUNT: begin
                    if (eoemb) begin
                        state <= VERIFY;
                        good  <= 1'b0;
                    end
                end
                VERIFY: begin
                    if (eoemb & ~last) begin
                        good <= 1'b0;
                    end else if (~eoemb & last) begin
                        state <= HUNT;
                    end else if (last & good) begin
                        state  <= LOCK;
                        wrong  <= 1'b0;
                        failed <= 1'b0;
                    end else if (last) begin
                        good <= 1'b1;
                    end
                end
                default: begin
                    if (last & (wrong | ~eoemb) & failed) begin
                        state <= HUNT;
                    end else if (last) begin
                        wrong  <= 1'b0;
                        failed <= wrong | ~eoemb;
                    end else if (eoemb) begin
                        wrong <= 1'b1;
                    end
                end
            endcase
        end
    end

endmodule
