// Register port alone, with core resets that cut transfers and reach its register side late.
module jrx_reg_port_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import jrx_tb_pkg::*;

    localparam bit [11:0] ADDRESS       = 12'h0A4;
    localparam bit [31:0] RESET_VALUE   = 32'h5A0F_C3A5;
    localparam int        ACK_LIMIT     = 100;      // reg_clk cycles before a transfer counts as lost
    localparam int        OFFSETS       = 6;
    localparam int        LENGTHS       = 2;
    localparam int        SKEWS         = 5;
    localparam int        SKEW_EDGES    = 11;       // core_clk edges 2 to 12 after the request level rises
    localparam int        SKEW_OFFSETS  = 4;
    localparam real       SKEW_RESET_NS = 60.0;     // the interface's minimum
    localparam int        REGISTER_SKEWS = 4;
    localparam int        FALL_OFFSETS   = 7;
    localparam int        PHASES         = 7;

    // Outcomes of a cut transfer, counted per run
    localparam int BEFORE       = 0;                // acknowledged before core_rst_n fell
    localparam int EARLY_READ   = 1;                // acknowledged at reg_clk edges 1 to 3 after the fall
    localparam int EARLY_UNDONE = 2;
    localparam int EARLY_AGAIN  = 3;
    localparam int AFTER        = 4;                // performed after the reset

    // CLOCKS AND RESETS
    longint      core_high_ps;
    longint      core_low_ps;
    longint      reg_period_ps;
    longint      reg_high_ps;
    longint      reg_low_ps;
    longint      reg_first_ps;
    int          reg_ppm;
    real         delay_ns;          // core_rst_n to the register side's input
    real         reg_period_ns;
    real         core_period_ns;
    bit          clocks_set;
    logic        core_clk;
    logic        reg_clk;
    logic        core_rst_n;
    logic        core_rst_seen_n;
    logic        reg_rst_n;
    logic        core_rst_sync_n;
    logic        core_rst_port_n;   // as it reaches the port's core side
    logic        core_rst_req_n;    // as it reaches u_req_sync
    logic        core_rst_model_n;  // as it reaches the register model
    real         port_lag_ns;
    real         req_lag_ns;
    real         model_lag_ns;
    logic        reg_rst_sync_n;
    logic        test_mode;
    longint      reg_edges;
    longint      reg_stretch_ps;    // added once to the next low phase of reg_clk
    real         reg_edge_ns;       // time of the last rising edge of reg_clk
    real         core_edge_ns;      // time of the last rising edge of core_clk
    real         reg_reset_ns;      // time of the last fall of reg_rst_n

    // PORTS
    logic        reg_req;
    logic        reg_we;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        acc_valid;
    logic        acc_write;
    logic [11:2] acc_addr;
    logic [31:0] acc_wdata;
    logic [31:0] rd_data;

    // The port is connected by name, so that a version with a test_mode
    // input takes the bench's test_mode and one without ignores it.
    jrx_reg_port dut (
        .reg_rst_n     (reg_rst_sync_n),
        .core_rst_n    (core_rst_port_n),
        .core_rst_in_n (core_rst_seen_n),
        .*
    );

    jrx_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    jrx_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_sync_n)
    );

    jrx_tb_reg_model #(
        .ADDRESS     (ADDRESS[11:2]),
        .RESET_VALUE (RESET_VALUE)
    ) u_model (
        .clk       (core_clk),
        .rst_n     (core_rst_model_n),
        .acc_valid (acc_valid),
        .acc_write (acc_write),
        .acc_addr  (acc_addr),
        .acc_wdata (acc_wdata),
        .rd_data   (rd_data)
    );

    // The constraints bound this path to one core period, so the register
    // side can see the reset up to 6.667 ns after the port.
    always @(core_rst_n)
        core_rst_seen_n <= #(delay_ns) core_rst_n;

    // RESET SKEW
    // The synchronized core reset reaches the port's core side as
    // core_rst_port_n, u_req_sync as core_rst_req_n and the register model
    // as core_rst_model_n. Outside the skew trials all three lags are 0.
    always @(core_rst_sync_n) begin
        core_rst_port_n <= #(port_lag_ns) core_rst_sync_n;
        core_rst_req_n <= #(req_lag_ns) core_rst_sync_n;
        core_rst_model_n <= #(model_lag_ns) core_rst_sync_n;
    end

    // The simulator joins a child's input port to the parent's net, so a
    // force on dut.u_req_sync.rst_n would move core_rst_n for the whole port.
    // A skew trial forces the two stages of u_req_sync to this copy instead,
    // whose reset is core_rst_req_n.
    logic req_stage1;
    logic req_stage2;

    always @(posedge core_clk or negedge core_rst_req_n) begin
        if (!core_rst_req_n) begin
            req_stage1 <= 1'b0;
            req_stage2 <= 1'b0;
        end else begin
            req_stage1 <= dut.u_req_sync.d;
            req_stage2 <= req_stage1;
        end
    end

    bit gap_open;                   // between the two arrivals of a skewed reset
    int gap_edges;
    int reg_gap_edges;

    always @(posedge core_clk)
        if (gap_open)
            gap_edges++;

    always @(posedge reg_clk)
        if (gap_open)
            reg_gap_edges++;

    initial begin
        core_clk = 1'b0;
        wait (clocks_set);
        forever begin
            #(real'(core_low_ps) / 1000.0);
            core_edge_ns = $realtime;
            core_clk = 1'b1;
            #(real'(core_high_ps) / 1000.0);
            core_clk = 1'b0;
        end
    end

    // The edge time is recorded before the edge, so that every process
    // woken by it sees it.
    initial begin
        reg_clk = 1'b0;
        wait (clocks_set);
        #(real'(reg_first_ps) / 1000.0);
        forever begin
            reg_edges++;
            reg_edge_ns = $realtime;
            reg_clk = 1'b1;
            #(real'(reg_high_ps) / 1000.0);
            reg_clk = 1'b0;
            #(real'(reg_low_ps + reg_stretch_ps) / 1000.0);
            reg_stretch_ps = 0;
        end
    end

    // SAMPLING ON THE REGISTER SIDE
    // The terms that load reg_ack, reg_rdata and req_level must change only
    // in the time step of a reg_clk edge or of the register reset, never at
    // an edge of core_rst_n. The read data that reg_rdata loads comes from
    // the core side and must hold while done selects it.
    bit sampling_on;

    function automatic void check_step(input string name);
        real now_ns;
        now_ns = $realtime;
        if (sampling_on && now_ns != reg_edge_ns && now_ns != reg_reset_ns)
            fail($sformatf("%s changed at %0.3f ns, between reg_clk edges (last edge at %0.3f ns)", name, now_ns,
                           reg_edge_ns));
    endfunction

    always @(dut.done)
        check_step("done");

    always @(dut.take)
        check_step("take");

    always @(dut.core_ready)
        check_step("core_ready");

    always @(dut.ack_keep)
        check_step("ack_keep");

    always @(dut.rd_hold)
        if (sampling_on && dut.done === 1'b1)
            fail($sformatf("rd_hold changed at %0.3f ns while done selects it", $realtime));

    // CORE-SIDE ACCESSES
    // Each access is recorded at the core_clk edge that performs it. The core
    // side is in reset from the first arrival of a skewed reset.
    real accesses_ns [$];
    bit  access_writes [$];

    always @(posedge core_clk) begin
        if (acc_valid === 1'b1) begin
            if (core_rst_port_n !== 1'b1 || core_rst_req_n !== 1'b1) begin
                fail($sformatf("access at %0.3f ns while the core is in reset", $realtime));
            end else begin
                accesses_ns.push_back($realtime);
                access_writes.push_back(acc_write === 1'b1);
            end
        end
    end

    // HOST
    // The host is synchronous to reg_clk: it samples at the rising edge and
    // drives in the same time step, after the port has sampled.
    bit          checks_on;
    bit          busy;
    bit          reading;
    bit          data_held;
    logic [31:0] data_seen;
    real         ack_rise_ns;
    longint      ack_rise_edge;     // reg_clk edges counted at the rise of reg_ack
    real         request_ns;        // edge that drives reg_req high
    int          transfer_cycles;

    always @(posedge reg_ack) begin
        ack_rise_ns = $realtime;
        ack_rise_edge = reg_edges;
    end

    always @(negedge reg_clk) begin
        if (checks_on) begin
            if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
                fail($sformatf("reg_ack is %b", reg_ack));
            if (reg_ack === 1'b1 && !busy)
                fail("reg_ack high with no transfer in progress");
            if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
                fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
            if (reg_ack === 1'b1 && !reading && reg_rdata !== 32'd0)
                fail($sformatf("reg_rdata is %h in the acknowledge of a write", reg_rdata));
            if (reg_ack === 1'b1 && reading) begin
                if (!data_held)
                    data_seen = reg_rdata;
                else if (reg_rdata !== data_seen)
                    fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", data_seen, reg_rdata));
                data_held = 1'b1;
            end
            if (reg_ack !== 1'b1)
                data_held = 1'b0;
        end
    end

    task automatic transfer(input bit write, input bit [31:0] data, output bit acked, output logic [31:0] read_data);
        int cycles;
        acked = 1'b0;
        read_data = 'x;
        @(posedge reg_clk);
        reg_addr <= ADDRESS;
        reg_we <= write;
        reg_wdata <= data;
        reg_req <= 1'b1;
        request_ns = $realtime;
        busy = 1'b1;
        reading = !write;
        cycles = 0;
        while (reg_ack !== 1'b1) begin
            @(posedge reg_clk);
            cycles++;
            if (cycles > ACK_LIMIT) begin
                fail($sformatf("no reg_ack for the %s requested at %0.3f ns", write ? "write" : "read", request_ns));
                reg_req <= 1'b0;
                busy = 1'b0;
                return;
            end
        end
        acked = 1'b1;
        read_data = reg_rdata;
        reg_req <= 1'b0;
        reg_addr <= 12'(random_word());
        reg_we <= random_word() % 2;
        reg_wdata <= random_word();
        while (reg_ack !== 1'b0) begin
            @(posedge reg_clk);
            cycles++;
            if (cycles > 2 * ACK_LIMIT) begin
                fail("reg_ack stays high after reg_req fell");
                break;
            end
        end
        busy = 1'b0;
        transfer_cycles = cycles;
    endtask

    // The interface allows 6 reg_clk plus 4 core_clk cycles from the edge
    // that samples reg_req. A core reset restarts the count three reg_clk
    // cycles after core_rst_n rises, as the top-level testbench reads it.
    function automatic void check_delay(input real start_ns, input real release_ns);
        real limit_ns;
        if (release_ns + 3.0 * reg_period_ns > start_ns)
            start_ns = release_ns + 3.0 * reg_period_ns;
        limit_ns = start_ns + reg_period_ns * $ceil((6.0 * reg_period_ns + 4.0 * core_period_ns) / reg_period_ns - 0.001);
        if (ack_rise_ns > limit_ns + 0.001)
            fail($sformatf("reg_ack rose %0.1f ns after the edge that sampled reg_req, limit %0.1f ns",
                           ack_rise_ns - start_ns, limit_ns - start_ns));
    endfunction

    // CUT TRANSFERS
    int outcomes [5];
    int early_edges [4];            // acknowledges of an access before the reset, by reg_clk edge after the fall

    function automatic real cut_before_ns(input int index);
        case (index)
            0:       return 0.1;
            1:       return 0.5;
            2:       return 1.0;
            3:       return 3.0;
            4:       return 10.0;
            default: return 19.5;
        endcase
    endfunction

    function automatic real reset_length_ns(input int index);
        return (index == 0) ? 60.0 : 130.0;
    endfunction

    // Last access performed before the acknowledge rose, or -1
    function automatic int owner_of_ack();
        int owner;
        owner = -1;
        foreach (accesses_ns[n])
            if (accesses_ns[n] < ack_rise_ns)
                owner = n;
        return owner;
    endfunction

    function automatic int writes_after(input real after_ns);
        int count;
        count = 0;
        foreach (accesses_ns[n])
            if (accesses_ns[n] > after_ns && access_writes[n])
                count++;
        return count;
    endfunction

    // A write or read whose request is driven at edge P0 of reg_clk, with
    // core_rst_n falling before_ns ahead of edge P0 + cycle and held low
    // for length_ns.
    task automatic cut_trial(input bit write, input int cycle, input real before_ns, input real length_ns);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] value;
        bit          acked;
        real         fall_ns;
        real         rise_ns;
        longint      fall_edge;
        longint      rise;
        int          outcome;
        logic [31:0] expected;
        string       what;
        what = $sformatf("%s with core_rst_n falling %0.1f ns before reg_clk edge %0d of the transfer for %0.0f ns",
                         write ? "write" : "read", before_ns, cycle, length_ns);

        // A clean write sets a value that neither the reset nor the cut
        // transfer gives.
        old_value = random_word();
        if (old_value == RESET_VALUE || old_value == ~RESET_VALUE)
            old_value = old_value ^ 32'h0001_0000;
        new_value = ~old_value;
        transfer(1'b1, old_value, acked, read_data);
        if (!acked || u_model.value !== old_value)
            fail($sformatf("%s: the write before it left %h", what, u_model.value));
        accesses_ns.delete();
        access_writes.delete();

        // P0 is the next rising edge of reg_clk.
        @(posedge reg_clk);
        fork
            transfer(write, new_value, acked, read_data);
            begin
                #(real'(cycle + 1) * reg_period_ns - before_ns);
                fall_ns = $realtime;
                fall_edge = reg_edges;
                core_rst_n = 1'b0;
                #(length_ns);
                rise_ns = $realtime;
                core_rst_n = 1'b1;
            end
        join

        judge_cut(write, what, acked, old_value, new_value, fall_ns, fall_edge, rise_ns, outcome, rise, expected,
                  value);
        if (outcome < 0)
            return;
        outcomes[outcome]++;
        if (outcome != BEFORE && outcome != AFTER)
            early_edges[rise]++;
        if (!write && read_data !== expected)
            fail($sformatf("%s: read returned %h, expected %h", what, read_data, expected));
        read_back(what, value);
    endtask

    // Outcome of a cut transfer, from the accesses recorded and the reg_clk
    // edge at which reg_ack rose. A read's data is left to the caller, which
    // compares it with expected.
    task automatic judge_cut(input bit write, input string what, input bit acked, input logic [31:0] old_value,
                             input logic [31:0] new_value, input real fall_ns, input longint fall_edge,
                             input real rise_ns, output int outcome, output longint rise,
                             output logic [31:0] expected, output logic [31:0] value);
        int owner;
        bit owner_before;
        outcome = -1;
        rise = 0;
        expected = 'x;

        // Until the core side is idle again and a write performed again
        // after the reset has landed
        repeat (8)
            @(posedge reg_clk);
        value = u_model.value;
        if (!acked) begin
            fail($sformatf("%s: never acknowledged", what));
            return;
        end
        check_delay(request_ns + reg_period_ns, rise_ns);
        rise = ack_rise_edge - fall_edge;
        owner = owner_of_ack();
        owner_before = owner >= 0 && accesses_ns[owner] < fall_ns;

        if (ack_rise_ns < fall_ns) begin
            // Complete before the reset, which undoes it
            if (!owner_before)
                fail($sformatf("%s: acknowledged before the reset with no access before it", what));
            expected = old_value;
            if (value !== RESET_VALUE)
                fail($sformatf("%s: acknowledged before the reset, register holds %h after it", what, value));
            outcome = BEFORE;
        end else if (rise >= 1 && rise <= 3 && owner_before) begin
            // The access before the reset, seen through the synchronizer
            expected = old_value;
            if (write && value !== (writes_after(rise_ns) > 0 ? new_value : RESET_VALUE))
                fail($sformatf("%s: acknowledged at reg_clk edge %0d after the fall, register holds %h", what, rise, value));
            if (!write)
                outcome = EARLY_READ;
            else if (value === new_value)
                outcome = EARLY_AGAIN;
            else
                outcome = EARLY_UNDONE;
        end else begin
            // Performed after the reset ends
            if (owner < 0 || accesses_ns[owner] < rise_ns)
                fail($sformatf("%s: acknowledged at reg_clk edge %0d after the fall, %s", what, rise,
                               ack_rise_ns < rise_ns ? "during the reset" : "with no access after the reset"));
            expected = RESET_VALUE;
            if (write && value !== new_value)
                fail($sformatf("%s: performed after the reset, register holds %h", what, value));
            outcome = AFTER;
        end
    endtask

    // First read through the port after it all
    task automatic read_back(input string what, input logic [31:0] value);
        bit          acked;
        logic [31:0] read_data;
        transfer(1'b0, 32'd0, acked, read_data);
        if (!acked || read_data !== value)
            fail($sformatf("%s: the read after it returned %h, the register holds %h", what, read_data, value));
    endtask

    // SKEWED CORE RESETS
    // Skew 0, then u_req_sync 0.3 ns early and late, then 1 ns early and late
    int skew_trials [SKEWS];
    int skew_gap_trials [SKEWS];    // trials with a core_clk edge between the two arrivals
    int skew_outcomes [SKEWS][5];
    int skew_gap_reads [SKEWS];     // reads at reg_clk edges 1 to 3 whose trial had a gap edge
    int skew_early_edges [SKEWS][4];

    function automatic real skew_ns(input int skew);
        return (skew == 0) ? 0.0 : (skew <= 2) ? 0.3 : 1.0;
    endfunction

    function automatic bit req_sync_late(input int skew);
        return skew == 2 || skew == 4;
    endfunction

    function automatic string skew_name(input int skew);
        if (skew == 0)
            return "skew 0";
        return $sformatf("skew %0.1f ns, u_req_sync %s", skew_ns(skew), req_sync_late(skew) ? "late" : "early");
    endfunction

    function automatic real skew_before_ns(input int index);
        case (index)
            0:       return 0.1;
            1:       return 0.5;
            2:       return 0.9;
            default: return 3.0;
        endcase
    endfunction

    // A write or read with core_rst_n falling before_ns ahead of core_clk
    // edge core_edge after the request level rises. The access is normally
    // at edge 3. The reset reaches u_req_sync and the rest of the core side
    // the skew apart.
    task automatic skew_trial(input bit write, input int skew, input int core_edge, input real before_ns);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] value;
        logic [31:0] expected;
        bit          acked;
        bit          ended;
        bit          cut;
        real         fall_ns;
        real         rise_ns;
        longint      fall_edge;
        longint      rise;
        int          outcome;
        string       what;
        what = $sformatf("%s at %s, with core_rst_n falling %0.1f ns before core_clk edge %0d of the request",
                         write ? "write" : "read", skew_name(skew), before_ns, core_edge);

        old_value = random_word();
        if (old_value == RESET_VALUE || old_value == ~RESET_VALUE)
            old_value = old_value ^ 32'h0001_0000;
        new_value = ~old_value;
        transfer(1'b1, old_value, acked, read_data);
        if (!acked || u_model.value !== old_value)
            fail($sformatf("%s: the write before it left %h", what, u_model.value));
        accesses_ns.delete();
        access_writes.delete();
        port_lag_ns = req_sync_late(skew) ? 0.0 : skew_ns(skew);
        req_lag_ns = req_sync_late(skew) ? skew_ns(skew) : 0.0;
        model_lag_ns = port_lag_ns;
        gap_edges = 0;
        ended = 1'b0;
        cut = 1'b0;

        fork
            begin
                transfer(write, new_value, acked, read_data);
                ended = 1'b1;
            end
            begin
                wait (dut.u_req_sync.d === 1'b1 || ended);
                if (ended) begin
                    fail($sformatf("%s: the request level never rose", what));
                end else begin
                    #(core_edge_ns + real'(core_edge) * core_period_ns - before_ns - $realtime);
                    if (skew > 0) begin
                        if (req_stage1 !== dut.u_req_sync.stage1 || req_stage2 !== dut.u_req_sync.stage2)
                            fail($sformatf("%s: the copy of u_req_sync holds %b%b, the port's holds %b%b", what,
                                           req_stage1, req_stage2, dut.u_req_sync.stage1, dut.u_req_sync.stage2));
                        force dut.u_req_sync.stage1 = req_stage1;
                        force dut.u_req_sync.stage2 = req_stage2;
                    end
                    fall_ns = $realtime;
                    fall_edge = reg_edges;
                    cut = 1'b1;
                    gap_open = skew > 0;
                    core_rst_n = 1'b0;
                    #(skew_ns(skew));
                    gap_open = 1'b0;

                    // Released once the reset has reached both stages through
                    // the port as well, so that they keep the reset value.
                    #(0.05);
                    if (skew > 0) begin
                        release dut.u_req_sync.stage1;
                        release dut.u_req_sync.stage2;
                    end
                    #(SKEW_RESET_NS - skew_ns(skew) - 0.05);
                    rise_ns = $realtime;
                    core_rst_n = 1'b1;
                end
            end
        join
        if (!cut)
            return;

        judge_cut(write, what, acked, old_value, new_value, fall_ns, fall_edge, rise_ns, outcome, rise, expected,
                  value);
        port_lag_ns = 0.0;
        req_lag_ns = 0.0;
        model_lag_ns = 0.0;
        if (outcome < 0)
            return;
        skew_trials[skew]++;
        if (gap_edges > 0)
            skew_gap_trials[skew]++;
        skew_outcomes[skew][outcome]++;
        if (outcome != BEFORE && outcome != AFTER)
            skew_early_edges[skew][rise]++;
        if (outcome == EARLY_READ && gap_edges > 0)
            skew_gap_reads[skew]++;
        if (!write && read_data !== expected) begin
            if (outcome == EARLY_READ)
                fail($sformatf({"%s: acknowledged at reg_clk edge %0d after the fall, the read returned %h, ",
                                "not %h from before the reset"}, what, rise, read_data, expected));
            else
                fail($sformatf("%s: read returned %h, expected %h", what, read_data, expected));
        end
        read_back(what, value);
    endtask

    // RESET SKEW AT THE REGISTER
    // The reset reaches the register model 0.3 or 1 ns before or after the
    // port's core side and u_req_sync, and the register side's view of
    // core_rst_n after both. reg_clk is steered so that its first edge after
    // the access edge lands a chosen phase after it.
    int register_trials [REGISTER_SKEWS];
    int register_gap_trials [REGISTER_SKEWS];       // trials with a reg_clk edge between the two arrivals
    int register_core_gap_trials [REGISTER_SKEWS];  // trials with a core_clk edge between them
    int register_outcomes [REGISTER_SKEWS][5];
    int register_early_reads [REGISTER_SKEWS];      // reads acknowledged at reg_clk edges 1 to 3
    int register_gap_reads [REGISTER_SKEWS];        // of these, trials with a reg_clk gap edge
    int register_early_edges [REGISTER_SKEWS][4];

    function automatic real register_skew_ns(input int skew);
        return (skew < 2) ? 0.3 : 1.0;
    endfunction

    function automatic bit register_late(input int skew);
        return skew % 2 == 1;
    endfunction

    function automatic string register_skew_name(input int skew);
        return $sformatf("register reset %0.1f ns %s", register_skew_ns(skew), register_late(skew) ? "late" : "early");
    endfunction

    // Fall of core_rst_n before the access edge, negative after it. The first
    // puts the later arrival on the edge itself.
    function automatic real fall_before_ns(input int skew, input int index);
        case (index)
            0:       return register_skew_ns(skew);
            1:       return 0.2;
            2:       return 0.1;
            3:       return 0.05;
            4:       return -0.05;
            5:       return -0.1;
            default: return -0.2;
        endcase
    endfunction

    // Odd values keep the reg_clk edge off both arrivals and off the
    // register side's view of the fall, so that no two events share a time
    // step.
    function automatic real phase_ns(input int index);
        case (index)
            0:       return 0.02;
            1:       return 0.07;
            2:       return 0.13;
            3:       return 0.27;
            4:       return 0.44;
            5:       return 0.67;
            default: return 1.17;
        endcase
    endfunction

    // A write or read with core_rst_n falling before_ns ahead of the access
    // edge, the third core_clk edge after the edge that takes the request.
    task automatic register_skew_trial(input bit write, input int skew, input real before_ns, input real phase);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] value;
        logic [31:0] expected;
        bit          acked;
        real         fall_ns;
        real         rise_ns;
        real         view_ns;
        real         run_delay_ns;
        real         access_edge_ns;
        real         check_ns;
        longint      fall_edge;
        longint      rise;
        longint      now_ps;
        longint      core_ps;
        longint      lead_ps;
        longint      first_ps;
        longint      core_edge_ps;
        int          outcome;
        string       what;

        view_ns = register_skew_ns(skew) + 0.08;
        if (delay_ns > view_ns)
            view_ns = delay_ns;
        what = $sformatf({"%s with the %s, core_rst_n falling %0.2f ns %s the access edge, ",
                          "reg_clk edge %0.2f ns after it, core_rst_in_n %0.2f ns late"},
                         write ? "write" : "read", register_skew_name(skew), before_ns < 0.0 ? -before_ns : before_ns,
                         before_ns < 0.0 ? "after" : "before", phase, view_ns);

        old_value = random_word();
        if (old_value == RESET_VALUE || old_value == ~RESET_VALUE)
            old_value = old_value ^ 32'h0001_0000;
        new_value = ~old_value;
        transfer(1'b1, old_value, acked, read_data);
        if (!acked || u_model.value !== old_value)
            fail($sformatf("%s: the write before it left %h", what, u_model.value));
        accesses_ns.delete();
        access_writes.delete();
        model_lag_ns = register_late(skew) ? register_skew_ns(skew) : 0.0;
        port_lag_ns = register_late(skew) ? 0.0 : register_skew_ns(skew);
        req_lag_ns = port_lag_ns;
        run_delay_ns = delay_ns;
        delay_ns = view_ns;
        gap_edges = 0;
        reg_gap_edges = 0;

        // Steer reg_clk. The request is driven at the next edge and taken
        // at the one after it, which must land lead_ps after a core_clk edge
        // so that the edge after that is the phase past the access edge.
        @(posedge reg_clk);
        now_ps = longint'($realtime * 1000.0);
        core_ps = core_high_ps + core_low_ps;
        lead_ps = 3 * core_ps + longint'(phase * 1000.0) - reg_period_ps;
        first_ps = now_ps + 2 * reg_period_ps - lead_ps;
        core_edge_ps = longint'(core_edge_ns * 1000.0);
        core_edge_ps += (first_ps - core_edge_ps + core_ps - 1) / core_ps * core_ps;
        reg_stretch_ps = core_edge_ps + lead_ps - 2 * reg_period_ps - now_ps;
        access_edge_ns = real'(core_edge_ps + 3 * core_ps) / 1000.0;

        fork
            transfer(write, new_value, acked, read_data);
            begin
                check_ns = access_edge_ns - ((before_ns > 0.01) ? before_ns : 0.01);
                #(check_ns - $realtime);
                if (acc_valid !== 1'b1)
                    fail($sformatf("%s: the access term is %b %0.2f ns before the access edge at %0.3f ns", what,
                                   acc_valid, access_edge_ns - $realtime, access_edge_ns));
                #(access_edge_ns - before_ns - $realtime);
                fall_ns = $realtime;
                fall_edge = reg_edges;
                gap_open = 1'b1;
                core_rst_n = 1'b0;
                #(register_skew_ns(skew));
                gap_open = 1'b0;
                #(SKEW_RESET_NS - register_skew_ns(skew));
                rise_ns = $realtime;
                core_rst_n = 1'b1;
            end
        join

        judge_cut(write, what, acked, old_value, new_value, fall_ns, fall_edge, rise_ns, outcome, rise, expected,
                  value);
        model_lag_ns = 0.0;
        port_lag_ns = 0.0;
        req_lag_ns = 0.0;
        delay_ns = run_delay_ns;
        if (outcome < 0)
            return;
        register_trials[skew]++;
        if (reg_gap_edges > 0)
            register_gap_trials[skew]++;
        if (gap_edges > 0)
            register_core_gap_trials[skew]++;
        register_outcomes[skew][outcome]++;
        if (ack_rise_ns >= fall_ns && rise >= 1 && rise <= 3) begin
            register_early_edges[skew][rise]++;
            if (!write)
                register_early_reads[skew]++;
            if (!write && reg_gap_edges > 0)
                register_gap_reads[skew]++;
        end

        // An acknowledge at edges 1 to 3 is judged on its data as well, so
        // that a read of the register in reset fails on its value.
        if (!write && ack_rise_ns >= fall_ns && rise >= 1 && rise <= 3 && read_data !== old_value)
            fail($sformatf({"%s: acknowledged at reg_clk edge %0d after the fall, the read returned %h, ",
                            "not %h from before the reset"}, what, rise, read_data, old_value));
        else if (!write && read_data !== expected)
            fail($sformatf("%s: read returned %h, expected %h", what, read_data, expected));
        read_back(what, value);
    endtask

    // WATCHDOG
    initial begin
        #(4_000_000.0);
        fail("watchdog: the run did not finish within 4 ms");
        finish_run();
    end

    task automatic finish_run();
        $display("NOTE  cut transfers: %0d acknowledged before the fall, %0d after the reset", outcomes[BEFORE], outcomes[AFTER]);
        $display("NOTE  acknowledged at reg_clk edges 1 to 3 after the fall: %0d reads, %0d writes undone, %0d written again",
                 outcomes[EARLY_READ], outcomes[EARLY_UNDONE], outcomes[EARLY_AGAIN]);
        $display("NOTE  of these at edge 1: %0d, edge 2: %0d, edge 3: %0d", early_edges[1], early_edges[2], early_edges[3]);
        for (int skew = 0; skew < SKEWS; skew++) begin
            $display("NOTE  %s: %0d trials, %0d with a core_clk edge in the gap, %0d acknowledged before the fall, %0d after the reset",
                     skew_name(skew), skew_trials[skew], skew_gap_trials[skew], skew_outcomes[skew][BEFORE],
                     skew_outcomes[skew][AFTER]);
            $display("NOTE  %s: at reg_clk edges 1/2/3 %0d/%0d/%0d, %0d reads (%0d with a gap edge), %0d writes undone, %0d written again",
                     skew_name(skew), skew_early_edges[skew][1], skew_early_edges[skew][2], skew_early_edges[skew][3],
                     skew_outcomes[skew][EARLY_READ], skew_gap_reads[skew], skew_outcomes[skew][EARLY_UNDONE],
                     skew_outcomes[skew][EARLY_AGAIN]);
        end
        for (int skew = 0; skew < REGISTER_SKEWS; skew++) begin
            $display("NOTE  %s: %0d trials, %0d with a reg_clk edge in the gap, %0d with a core_clk edge in the gap, %0d acknowledged before the fall, %0d after the reset",
                     register_skew_name(skew), register_trials[skew], register_gap_trials[skew],
                     register_core_gap_trials[skew], register_outcomes[skew][BEFORE], register_outcomes[skew][AFTER]);
            $display("NOTE  %s: at reg_clk edges 1/2/3 %0d/%0d/%0d, %0d reads (%0d with a reg_clk gap edge), %0d writes undone, %0d written again",
                     register_skew_name(skew), register_early_edges[skew][1], register_early_edges[skew][2],
                     register_early_edges[skew][3], register_early_reads[skew], register_gap_reads[skew],
                     register_outcomes[skew][EARLY_UNDONE], register_outcomes[skew][EARLY_AGAIN]);
        end
        if (reg_ppm != 0)
            $display("NOTE  reg_clk phase walked %0.1f core periods", real'(reg_edges) * real'(reg_ppm < 0 ? 20000 - reg_period_ps
                     : reg_period_ps - 20000) / (1000.0 * core_period_ns));
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors", error_count);
            $fatal(1);
        end
    endtask

    // RUN
    initial begin : main
        int          delay_ps;
        int          length;
        bit          acked;
        logic [31:0] read_data;

        error_count = 0;
        error_lines = 0;
        random_seed(1);
        if (!$value$plusargs("delay_ps=%d", delay_ps))
            delay_ps = 0;
        if (!$value$plusargs("reg_ppm=%d", reg_ppm))
            reg_ppm = 0;
        if (!$value$plusargs("reg_first_ps=%d", reg_first_ps))
            reg_first_ps = 13300;
        delay_ns = real'(delay_ps) / 1000.0;
        core_high_ps = 3334;
        core_low_ps = 3333;
        core_period_ns = 6.667;
        reg_period_ps = longint'(20000.0 * (1.0 + real'(reg_ppm) / 1.0e6));
        reg_high_ps = (reg_period_ps + 1) / 2;
        reg_low_ps = reg_period_ps - reg_high_ps;
        reg_period_ns = real'(reg_period_ps) / 1000.0;
        reg_edges = 0;
        reg_edge_ns = -1.0;
        reg_reset_ns = -1.0;
        for (int n = 0; n < 5; n++)
            outcomes[n] = 0;
        for (int n = 0; n < 4; n++)
            early_edges[n] = 0;
        for (int skew = 0; skew < SKEWS; skew++) begin
            skew_trials[skew] = 0;
            skew_gap_trials[skew] = 0;
            skew_gap_reads[skew] = 0;
            for (int n = 0; n < 5; n++)
                skew_outcomes[skew][n] = 0;
            for (int n = 0; n < 4; n++)
                skew_early_edges[skew][n] = 0;
        end
        for (int skew = 0; skew < REGISTER_SKEWS; skew++) begin
            register_trials[skew] = 0;
            register_gap_trials[skew] = 0;
            register_core_gap_trials[skew] = 0;
            register_early_reads[skew] = 0;
            register_gap_reads[skew] = 0;
            for (int n = 0; n < 5; n++)
                register_outcomes[skew][n] = 0;
            for (int n = 0; n < 4; n++)
                register_early_edges[skew][n] = 0;
        end
        port_lag_ns = 0.0;
        req_lag_ns = 0.0;
        model_lag_ns = 0.0;
        reg_stretch_ps = 0;
        gap_open = 1'b0;
        gap_edges = 0;
        reg_gap_edges = 0;
        test_mode = 1'b0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        busy = 1'b0;
        reading = 1'b0;
        data_held = 1'b0;
        sampling_on = 1'b0;
        checks_on = 1'b0;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        $display("NOTE  core_rst_n reaches the register side %0.3f ns late, reg_clk %0.3f ns from %0.3f ns",
                 delay_ns, reg_period_ns, real'(reg_first_ps) / 1000.0);
        clocks_set = 1'b1;

        // Power-on reset, from a real falling edge of both resets
        #(3.0);
        reg_reset_ns = $realtime;
        sampling_on = 1'b1;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(120.0);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4)
            @(posedge reg_clk);
        checks_on = 1'b1;

        // Length of a transfer from the edge that raises reg_req to the one
        // at which reg_ack is seen low
        transfer(1'b0, 32'd0, acked, read_data);
        if (!acked || read_data !== RESET_VALUE)
            fail($sformatf("first read returned %h", read_data));
        length = transfer_cycles;
        note($sformatf("a read takes %0d reg_clk cycles, so the reset falls before edges 0 to %0d", length, length + 1));

        for (int kind = 0; kind < 2; kind++)
            for (int cycle = 0; cycle <= length + 1; cycle++)
                for (int offset = 0; offset < OFFSETS; offset++)
                    for (int reset = 0; reset < LENGTHS; reset++)
                        cut_trial(kind == 0, cycle, cut_before_ns(offset), reset_length_ns(reset));

        // Skewed resets around the access
        for (int skew = 0; skew < SKEWS; skew++)
            for (int kind = 0; kind < 2; kind++)
                for (int core_edge = 2; core_edge < 2 + SKEW_EDGES; core_edge++)
                    for (int offset = 0; offset < SKEW_OFFSETS; offset++)
                        skew_trial(kind == 1, skew, core_edge, skew_before_ns(offset));

        // Reset reaching the read register before or after the port
        for (int skew = 0; skew < REGISTER_SKEWS; skew++)
            for (int kind = 0; kind < 2; kind++)
                for (int offset = 0; offset < FALL_OFFSETS; offset++)
                    for (int phase = 0; phase < PHASES; phase++)
                        register_skew_trial(kind == 1, skew, fall_before_ns(skew, offset), phase_ns(phase));
        finish_run();
    end

endmodule
