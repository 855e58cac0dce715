// Release controller: decision phases, window check and the release register.
module jrx_release #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst_n,

    // LEMC
    input  logic [6:0]       lemc,
    input  logic             lemc_last,
    input  logic             aligned,
    input  logic             restart,
    input  logic             realign,

    // CONFIGURATION
    input  logic [LANES-1:0] lane_en,
    input  logic [2:0]       emb_len,
    input  logic [6:0]       offset,
    input  logic [6:0]       ref_phase,
    input  logic             config_changed,  // LANE_EN or EMB_LEN written with a new value

    // LANE STATUS
    input  logic [LANES-1:0] sts_start,
    input  logic [LANES-1:0] sts_emb_lock,
    input  logic [LANES-1:0] sts_overrun,

    // RELEASE
    output logic [LANES-1:0] rel_run,
    output logic             running,
    output logic             word_valid,      // a released word enters the bus stations
    output logic             dac_valid,

    // REGISTER BLOCK
    output logic [LANES-1:0][6:0] phase,
    output logic [LANES-1:0] phase_valid,
    output logic [LANES-1:0] emb_lock_q,
    output logic [LANES-1:0] overrun_q,
    output logic [LANES-1:0] lock_loss,
    output logic             align_err
);

    logic [6:0] lemc_next;
    logic [6:0] lemc_later;
    logic       at_point;
    logic [2:0] ref_high;
    logic [6:0] ref_mod;
    logic       offset_past_ref;
    logic [LANES-1:0] phase_past_ref;
    logic [LANES-1:0] lane_before;
    logic [LANES-1:0] lane_after;
    logic       in_window;
    logic       all_valid;
    logic       point_q;         // the LEMC takes OFFSET at the next edge
    logic       window_q;        // window check of the check cycle
    logic       ready_q;         // every enabled lane had a valid phase in the check cycle
    logic       stop;
    logic       check;
    logic       release_now;
    logic       running_next;
    logic [5:0] valid_pipe;

    // LANE STATUS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emb_lock_q <= '0;
            overrun_q  <= '0;
        end else begin
            emb_lock_q <= sts_emb_lock;
            overrun_q  <= sts_overrun;
        end
    end

    assign lock_loss = lane_en & emb_lock_q & ~sts_emb_lock;

    // DECISION PHASES
    // A start that arrives with a restart or without lock is dropped, because
    // its phase was taken on a counter that no longer holds.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase       <= '0;
            phase_valid <= '0;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                if (restart || !sts_emb_lock[l]) begin
                    phase_valid[l] <= 1'b0;
                end else if (sts_start[l]) begin
                    phase_valid[l] <= 1'b1;
                    phase[l]       <= lemc;
                end
            end
        end
    end

    // RELEASE POINT
    // The check cycle is the one in which the LEMC holds OFFSET - 2.
    assign lemc_next  = lemc_last ? 7'd0 : lemc + 7'd1;
    assign lemc_later = (lemc_next == {emb_len, 4'hf}) ? 7'd0 : lemc_next + 7'd1;
    assign at_point   = lemc_later == offset;

    // WINDOW CHECK
    // Phases and offset count from the reference phase modulo 16E. With all
    // values below 16E, the order of two such distances follows from plain
    // compares against the reference reduced modulo 16E.
    assign ref_high = 3'(4'(ref_phase[6:4]) % (4'(emb_len) + 4'd1));
    assign ref_mod  = {ref_high, ref_phase[3:0]};

    assign offset_past_ref = offset >= ref_mod;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            phase_past_ref[l] = phase[l] >= ref_mod;
            if (offset_past_ref == phase_past_ref[l]) begin
                lane_before[l] = phase[l] < offset;
                lane_after[l]  = phase[l] > offset;
            end else begin
                lane_before[l] = ~offset_past_ref;
                lane_after[l]  = offset_past_ref;
            end
        end
    end

    assign in_window = (&(lane_before | ~lane_en)) | (&(lane_after | ~lane_en));
    assign all_valid = &(phase_valid | ~lane_en);

    // CHECK CYCLE
    // The window is judged one cycle ahead and registered, because the phase
    // compares and the wires to the rel_run copies do not fit in one
    // cycle. Point, window and validity come from the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_q  <= 1'b0;
            window_q <= 1'b0;
            ready_q  <= 1'b0;
        end else begin
            point_q  <= at_point;
            window_q <= in_window;
            ready_q  <= all_valid & (|lane_en);
        end
    end

    // RELEASE AND STOP
    // A phase invalidated after the check cycle, by a LEMC load or a lock
    // loss, cancels the release. A later report cannot change a valid phase,
    // because a locked lane reports every 16E cycles on the same LEMC count.
    assign stop = realign | config_changed | (|(lane_en & ~emb_lock_q)) | (|(lane_en & overrun_q));

    assign check        = point_q & ready_q & all_valid & aligned & ~running & ~realign & ~config_changed;
    assign release_now  = check & window_q;
    assign align_err    = check & ~window_q;
    assign running_next = running ? ~stop : release_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= running_next;
        end
    end

    // The lane copies carry the same state as running. They must stay apart
    // so that each can be placed beside its partition.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rel_run <= '0;
        end else begin
            rel_run <= {LANES{running_next}};
        end
    end

    // OUTPUT PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe <= 6'd0;
        end else begin
            valid_pipe <= {valid_pipe[4:0], running};
        end
    end

    assign word_valid = valid_pipe[3];
    assign dac_valid  = valid_pipe[5];

endmodule
