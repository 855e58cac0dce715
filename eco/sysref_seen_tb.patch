--- a/tb/jrx_tb_pkg.sv
+++ b/tb/jrx_tb_pkg.sv
@@ -27,6 +27,7 @@
     localparam int EVENT_LOCK_LOSS       = 8;
     localparam int EVENT_UNCORRECTABLE   = 12;
     localparam int EVENT_CORRECTED       = 16;
+    localparam int EVENT_SYSREF_SEEN     = 20;
 
     // FEC CODE
     localparam bit [25:0] FEC_TAPS      = 26'h022_0211;   // g(x) without x^26
--- a/tb/jrx_tb_reg_driver.sv
+++ b/tb/jrx_tb_reg_driver.sv
@@ -8,7 +8,8 @@
     output logic [11:0] reg_addr,
     output logic [31:0] reg_wdata,
     input  logic        reg_ack,
-    input  logic [31:0] reg_rdata
+    input  logic [31:0] reg_rdata,
+    input  longint      core_edge      // core_clk edges counted by the testbench
 );
 
     timeunit 1ns;
@@ -27,6 +28,9 @@
     real    core_release_ns;
     real    last_edge_ns;
     real    ack_rise_ns;         // edge on which reg_ack rose in the last transfer
+    longint last_edge_core;      // core_clk edges counted at the last reg_clk edge
+    longint request_edge;        // core_clk edges counted when reg_req rose
+    longint ack_rise_edge;       // and at the reg_clk edge on which reg_ack rose
     int     transfer_cycles;     // reg_clk cycles of the last whole transfer
 
     // REQUEST QUEUE
@@ -42,6 +46,8 @@
     int          request_hold [SLOTS];
     logic [31:0] result_data [SLOTS];
     bit          result_acked [SLOTS];
+    longint      result_first_edge [SLOTS];   // the access lies in these core_clk edges
+    longint      result_last_edge [SLOTS];
 
     initial begin
         reg_req = 1'b0;
@@ -57,6 +63,9 @@
         core_release_ns = 0.0;
         last_edge_ns = 0.0;
         ack_rise_ns = 0.0;
+        last_edge_core = 0;
+        request_edge = 0;
+        ack_rise_edge = 0;
         transfer_cycles = 0;
         submitted = 0;
         served = 0;
@@ -81,6 +90,13 @@
         acked = result_acked[ticket % SLOTS];
     endfunction
 
+    // The access follows the rise of reg_req and comes before the reg_clk
+    // edge on which reg_ack rises.
+    function automatic void access_edges(input int ticket, output longint first_edge, output longint last_edge);
+        first_edge = result_first_edge[ticket % SLOTS];
+        last_edge = result_last_edge[ticket % SLOTS];
+    endfunction
+
     task automatic serve();
         logic [31:0] read_data;
         bit          acked;
@@ -91,12 +107,15 @@
             access(request_write[slot], request_address[slot], request_data[slot], request_hold[slot], read_data, acked);
             result_data[slot] = read_data;
             result_acked[slot] = acked;
+            result_first_edge[slot] = request_edge + 1;
+            result_last_edge[slot] = ack_rise_edge;
             served = served + 1;
         end
     endtask
 
     always @(posedge reg_clk) begin
         last_edge_ns = $realtime;
+        last_edge_core = core_edge;
         if (reg_rst_n !== 1'b1)
             reset_unclocked = 1'b0;
     end
@@ -166,6 +185,7 @@
         reg_we = write;
         reg_wdata = data;
         reg_req = 1'b1;
+        request_edge = core_edge;
         busy = 1'b1;
         reading = !write;
         core_reset_seen = core_rst_n !== 1'b1;
@@ -189,6 +209,7 @@
             end
         end
         ack_rise_ns = last_edge_ns;
+        ack_rise_edge = last_edge_core;
         check_delay(sample_ns, ack_rise_ns, "rose");
         read_data = reg_rdata;
         acked = 1'b1;
--- a/tb/jrx_top_tb.sv
+++ b/tb/jrx_top_tb.sv
@@ -32,6 +32,7 @@
     logic         reg_clk;
     logic         core_rst_n;
     logic         reg_rst_n;
+    longint       edge_count;
 
     // DESIGN PORTS
     logic [131:0] sd_data [4];
@@ -97,7 +98,8 @@
         .reg_addr   (reg_addr),
         .reg_wdata  (reg_wdata),
         .reg_ack    (reg_ack),
-        .reg_rdata  (reg_rdata)
+        .reg_rdata  (reg_rdata),
+        .core_edge  (edge_count)
     );
 
     // TRANSMITTERS AND SCOREBOARD
@@ -132,7 +134,6 @@
     bit [4:0]          shadow_map [32];
 
     // LEMC AS PREDICTED FROM SYSREF
-    longint            edge_count;
     bit                lemc_aligned;
     int                lemc_value;
     longint            aligned_edge;
@@ -141,6 +142,17 @@
     int                core_quiet_edges;    // edges since core_rst_n was last low
     int                realign_count;
 
+    // SYSREF_SEEN AS PREDICTED
+    longint            seen_sets [$];       // accepted SYSREF edges since the last core reset
+    longint            seen_clear_first;    // the last clear lies in these edges
+    longint            seen_clear_last;
+    bit                seen_known;          // a read has shown the bit set since that clear
+    bit                seen_can_set;        // what the last read of EVENT may return
+    bit                seen_can_clear;
+    longint            aimed_access_edge;   // access edge of the next EVENT transfer, -1 if not aimed
+    int                seen_judged;
+    int                seen_free;
+
     // SYSREF GENERATION
     int                sysref_mode;
     int                sysref_kind;         // what start_link turns on
@@ -213,6 +225,7 @@
         lemc_value = (lemc_value + 1) % (16 * cfg_emb_len);
         if (sysref_accept_edge == edge_count) begin
             sysref_accept_edge = -1;
+            seen_sets.push_back(edge_count);
             if (!lemc_aligned) begin
                 lemc_aligned = 1'b1;
                 lemc_value = 0;
@@ -229,6 +242,54 @@
         end
     endfunction
 
+    // SYSREF_SEEN PREDICTION
+    // Every accepted SYSREF edge sets the bit, and a write of 1 clears it
+    // unless an edge is accepted at the same edge. The testbench knows the
+    // edge of an access only to within its transfer, so the last clear is
+    // kept as a range of edges. A read is judged where every edge in both
+    // ranges gives the same value, and its value then settles the range.
+    function automatic bit seen_set_within(input longint first_edge, input longint last_edge);
+        foreach (seen_sets[n])
+            if (seen_sets[n] >= first_edge && seen_sets[n] <= last_edge)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    function automatic void seen_reset();
+        seen_sets.delete();
+        seen_clear_first = edge_count;
+        seen_clear_last = edge_count;
+        seen_known = 1'b0;
+        aimed_access_edge = -1;
+    endfunction
+
+    function automatic void seen_clear(input longint first_edge, input longint last_edge);
+        seen_clear_first = first_edge;
+        seen_clear_last = last_edge;
+        seen_known = 1'b0;
+        while (seen_sets.size() > 0 && seen_sets[0] < first_edge)
+            void'(seen_sets.pop_front());
+    endfunction
+
+    // A read at edge r returns the bit from before r. One that returns 0
+    // acts as a clear at r, which lies before every set in its own range.
+    // A value that the prediction already fixed is not learned, so that a
+    // wrong read is reported once.
+    function automatic void seen_read(input longint first_edge, input longint last_edge, input bit value);
+        seen_can_set = seen_known || seen_set_within(seen_clear_first, last_edge - 1);
+        seen_can_clear = !seen_known && !seen_set_within(seen_clear_last, first_edge - 1);
+        if (seen_can_set != seen_can_clear)
+            value = seen_can_set;
+        if (value) begin
+            seen_known = 1'b1;
+        end else begin
+            seen_clear(first_edge, last_edge);
+            foreach (seen_sets[n])
+                if (seen_sets[n] <= last_edge && seen_sets[n] < seen_clear_last)
+                    seen_clear_last = seen_sets[n];
+        end
+    endfunction
+
     // SERDES AND SYSREF DRIVE
     // Inputs change at the falling edge, half a cycle before they are sampled.
     always @(negedge core_clk) begin
@@ -382,6 +443,7 @@
             shadow_map[j] = default_select(j);
         lemc_aligned = 1'b0;
         sysref_accept_edge = -1;
+        seen_reset();
         scoreboard.reset_state();
 
         // Core reset disables every lane at once, so the SerDes requests
@@ -452,8 +514,68 @@
             ticket = u_reg_driver.submit(write, address, data, hold);
             wait (u_reg_driver.served > ticket);
             u_reg_driver.collect(ticket, read_data, acked);
+            if ((address & 12'hFFC) == ADDR_EVENT)
+                event_access(ticket, write, data, read_data, acked);
         endtask
 
+        // Every access to EVENT moves the SYSREF_SEEN prediction. An aimed
+        // access has its edge from an aligned request.
+        function void event_access(input int ticket, input bit write, input bit [31:0] data, input logic [31:0] read_data,
+                                   input bit acked);
+            longint first_edge;
+            longint last_edge;
+            u_reg_driver.access_edges(ticket, first_edge, last_edge);
+            if (aimed_access_edge >= 0) begin
+                if (aimed_access_edge < first_edge || aimed_access_edge > last_edge)
+                    fail($sformatf("testbench: aimed access edge %0d lies outside its transfer, edges %0d to %0d",
+                                   aimed_access_edge, first_edge, last_edge));
+                first_edge = aimed_access_edge;
+                last_edge = aimed_access_edge;
+                aimed_access_edge = -1;
+            end
+            if (!acked)
+                fail("testbench: an access to EVENT was not acknowledged, so SYSREF_SEEN is not known");
+            else if (write && data[EVENT_SYSREF_SEEN])
+                seen_clear(first_edge, last_edge);
+            else if (!write)
+                seen_read(first_edge, last_edge, read_data[EVENT_SYSREF_SEEN] === 1'b1);
+        endfunction
+
+        // Compares a value read from EVENT under mask. SYSREF_SEEN is taken
+        // from the prediction, or from seen (0 or 1) where a step states it,
+        // and the prediction must then agree exactly. A read whose range
+        // allows both values leaves the bit unjudged.
+        function void judge_events(input bit [31:0] value, input bit [31:0] expected, input bit [31:0] mask, input int seen,
+                                   input string what);
+            bit [31:0] seen_bit;
+            bit [31:0] full_expected;
+            bit [31:0] full_mask;
+            string     prediction;
+            seen_bit = 32'h1 << EVENT_SYSREF_SEEN;
+            full_expected = expected & ~seen_bit;
+            full_mask = mask & ~seen_bit;
+            if (mask[EVENT_SYSREF_SEEN]) begin
+                if (seen_can_set == seen_can_clear)
+                    prediction = "free";
+                else if (seen_can_set)
+                    prediction = "set";
+                else
+                    prediction = "clear";
+                if (seen >= 0 && (seen_can_set == seen_can_clear || seen_can_set != seen[0]))
+                    fail($sformatf("testbench: %s: SYSREF_SEEN is predicted %s, the step expects %0d", what, prediction, seen));
+                if (seen >= 0 || seen_can_set != seen_can_clear) begin
+                    seen_judged++;
+                    full_mask = full_mask | seen_bit;
+                    if (seen >= 0 ? seen[0] : seen_can_set)
+                        full_expected = full_expected | seen_bit;
+                end else begin
+                    seen_free++;
+                end
+            end
+            if ((value & full_mask) != (full_expected & full_mask))
+                fail($sformatf("%s: EVENT reads %h, expected %h under mask %h", what, value, full_expected, full_mask));
+        endfunction
+
         task reg_write(input bit [11:0] address, input bit [31:0] data);
             logic [31:0] unused;
             bit          acked;
@@ -476,19 +598,20 @@
         endtask
 
         task expect_register(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what,
-                             input int hold = 0);
+                             input int hold = 0, input int seen = -1);
             bit [31:0] value;
             reg_read(address, value, hold);
-            if ((value & mask) != (expected & mask))
+            if ((address & 12'hFFC) == ADDR_EVENT)
+                judge_events(value, expected, mask, seen, what);
+            else if ((value & mask) != (expected & mask))
                 fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
         endtask
 
         // Reads EVENT, compares the bits under mask, and clears what it read.
-        task expect_events(input bit [31:0] expected, input bit [31:0] mask, input string what);
+        task expect_events(input bit [31:0] expected, input bit [31:0] mask, input string what, input int seen = -1);
             bit [31:0] value;
             reg_read(ADDR_EVENT, value);
-            if ((value & mask) != (expected & mask))
-                fail($sformatf("%s: EVENT reads %h, expected %h under mask %h", what, value, expected, mask));
+            judge_events(value, expected, mask, seen, what);
             if (value != 0)
                 reg_write(ADDR_EVENT, value);
         endtask
@@ -1090,6 +1213,7 @@
             nine = '{1500, 1501, 1502, 1503, 1504, 1505, 1506, 1507, 1508};
             inject(3, mb, nine, 1'b1, corrected, uncorrectable);
             mb = mb + 3;
+            inject(0, mb, '{341, 354, 1301}, 1'b0, corrected, uncorrectable);
             inject(1, mb, '{300, 1700}, 1'b0, corrected, uncorrectable);
             inject(2, mb, '{600, 620}, 1'b0, corrected, uncorrectable);
             inject(3, mb, '{0, 2073}, 1'b0, corrected, uncorrectable);
@@ -1563,6 +1687,7 @@
             power_on();
             bring_up(2, 4'hF, PLACE_MIDDLE);
             reference = scoreboard.transmit_latency;
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "the one SYSREF edge, which aligned the LEMC", 0, 1);
             wait_edges(200 + random_below(100));
 
             // Core reset alone in mid-traffic, then an access in the first
@@ -1572,6 +1697,7 @@
             reg_write(ADDR_LINK, 32'd1);
             expect_register(ADDR_LINK, 32'd1, 32'hFFFF_FFFF, "first access after core reset");
             expect_register(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "after core reset");
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "after core reset", 0, 0);
             bring_up(2, 4'hF, PLACE_MIDDLE);
             expect_transmit_latency(reference, "single SYSREF pulse after core reset");
             wait_edges(150);
@@ -1587,18 +1713,23 @@
             scoreboard.release_allowed = 1'b1;
             wait_edges(200);
             expect_register(ADDR_STATUS, 32'd0, 32'h0000_0003, "SYSREF high since before the reset");
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "SYSREF high since before the reset", 0, 0);
             sysref_hold = 1'b0;
             wait_edges(40);
             expect_register(ADDR_STATUS, 32'd0, 32'h0000_0003, "SYSREF fallen, no edge yet");
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "SYSREF fallen, no edge yet", 0, 0);
             bring_up(2, 4'hF, PLACE_MIDDLE);
             expect_transmit_latency(reference, "SYSREF held high across the reset");
             wait_edges(150);
 
-            // Periodic SYSREF, with the reset placed clear of its edges
+            // Periodic SYSREF, with the reset placed clear of its edges. The
+            // single edge's bit is cleared first, so only agreeing edges can
+            // set it again.
+            expect_events(32'd0, 32'hFFFF_FFFF, "single SYSREF edge after SYSREF held high", 1);
             sysref_kind = SYSREF_PERIODIC;
             sysref_mode = SYSREF_PERIODIC;
             wait_edges(100);
-            expect_events(32'd0, 32'hFFFF_FFFF, "periodic SYSREF in agreement");
+            expect_events(32'd0, 32'hFFFF_FFFF, "periodic SYSREF in agreement", 1);
             while (sysref !== 1'b1)
                 wait_edges(1);
             wait_edges(6 + random_below(10));
@@ -1656,6 +1787,11 @@
             sysref_phase = 17;
             power_on();
             bring_up(2, 4'hF, PLACE_MIDDLE);
+
+            // SYSREF stops, so SYSREF_SEEN must stay set through the resets.
+            sysref_mode = SYSREF_OFF;
+            wait_edges(16);
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "before register resets", 0, 1);
             expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
             length = u_reg_driver.transfer_cycles;
             note($sformatf("a read takes %0d reg_clk cycles from request to acknowledge low", length));
@@ -1703,7 +1839,7 @@
             expect_register(ADDR_LINK, 32'd1, 32'hFFFF_FFFF, "LINK after register resets");
             expect_register(ADDR_RELEASE, {9'd0, 7'(cfg_ref_phase), 9'd0, 7'(cfg_offset)}, 32'hFFFF_FFFF, "RELEASE after register resets");
             expect_register(ADDR_STATUS, 32'h0000_F003, 32'h0000_F003, "after register resets");
-            expect_events(32'd0, 32'hFFFF_FFFF, "after register resets");
+            expect_events(32'd0, 32'hFFFF_FFFF, "after register resets", 1);
         endtask
 
         // RESETS CUTTING TRANSFERS
@@ -1900,7 +2036,7 @@
                 else
                     expect_transmit_latency(reference_e4, "second change of E");
                 wait_edges(150);
-                expect_events(32'd0, 32'h0000_0007, "after change of E");
+                expect_events(32'd0, 32'h0010_0007, "after change of E");
             end
 
             // A SYSREF edge against a write of E. The write's edge w shows in
@@ -1921,7 +2057,7 @@
                 sysref_mode = SYSREF_OFF;
                 sysref_kind = SYSREF_OFF;
                 wait_edges(16);
-                expect_events(32'd0, 32'h0000_0007, "before a write of E");
+                expect_events(32'd0, 32'h0010_0007, "before a write of E");
                 request = next_request_edge(edge_count + 16);
                 accept = -1;
                 if (trial > 0) begin
@@ -1957,7 +2093,8 @@
                 end
                 expect_register(ADDR_STATUS, 32'(aligned), 32'h0000_0001,
                                 $sformatf("SYSREF edge accepted %0d edges after a write of E", late));
-                expect_events(expected, 32'h0000_0007, $sformatf("SYSREF edge accepted %0d edges after a write of E", late));
+                expect_events(expected, 32'h0010_0007, $sformatf("SYSREF edge accepted %0d edges after a write of E", late),
+                              int'(accept >= 0));
 
                 sysref_kind = SYSREF_PERIODIC;
                 sysref_period_embs = 1;
@@ -1966,13 +2103,81 @@
                 release_at(phase, 4'hF, PLACE_MIDDLE);
                 expect_transmit_latency(reference_e4, "after a write of E against SYSREF");
                 wait_edges(40);
-                expect_events(32'd0, 32'h0000_0007, "after a write of E against SYSREF");
+                expect_events(32'd0, 32'h0010_0007, "after a write of E against SYSREF");
             end
             if (!met)
                 fail("testbench: no SYSREF edge was accepted at the edge after a write of E");
+            seen_against_accesses(delay);
             lane_write_at_points(delay, reference_e4);
         endtask
 
+        // SYSREF_SEEN AGAINST ACCESSES
+        // With SYSREF off, one disagreeing edge with REALIGN_EN at 0 sets the
+        // bit with SYSREF_MISMATCH, a write of 0 to it leaves it and a write
+        // of 1 clears it. Single edges are then accepted at the access edge of
+        // an aligned request, and one edge before it. A read at the edge of
+        // the set returns the bit clear and the next read finds it set, and a
+        // write of 1 there leaves it set. One edge after the set the read
+        // finds it set and the write clears it, which shows that the access
+        // is aimed at the right edge. SYSREF_MISMATCH is not judged in the
+        // aimed read, since the interface does not name its edge.
+        task seen_against_accesses(input longint delay);
+            longint accept;
+            longint request;
+            sysref_mode = SYSREF_OFF;
+            wait_edges(16);
+            expect_events(32'd0, 32'hFFFF_FFFF, "SYSREF stopped");
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "SYSREF stopped, bit cleared", 0, 0);
+
+            // Disagreeing edge, then writes of 0 and 1
+            accept = edge_count + 8;
+            while (lemc_at(accept) == 0)
+                accept++;
+            sysref_pulse_edge = accept - 2;
+            while (edge_count < accept + 2)
+                wait_edges(1);
+            sysref_pulse_edge = -1;
+            expect_register(ADDR_EVENT, 32'h1 << EVENT_SYSREF_MISMATCH, 32'hFFFF_FFFF,
+                            "disagreeing SYSREF edge with REALIGN_EN at 0", 0, 1);
+            reg_write(ADDR_EVENT, 32'h1 << EVENT_SYSREF_MISMATCH);
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "SYSREF_SEEN after a write of 0", 0, 1);
+            reg_write(ADDR_EVENT, 32'h1 << EVENT_SYSREF_SEEN);
+            expect_register(ADDR_EVENT, 32'd0, 32'hFFFF_FFFF, "SYSREF_SEEN after a write of 1", 0, 0);
+
+            // Aimed reads and writes
+            for (int trial = 0; trial < 4; trial++) begin
+                bit     write;
+                int     after;
+                bit     mismatch;
+                longint access;
+                string  kind;
+                string  what;
+                write = trial >= 2;
+                after = trial % 2;
+                request = next_request_edge(edge_count + 16);
+                access = request + delay;
+                accept = access - after;
+                mismatch = lemc_at(accept) != 0;
+                kind = "read";
+                if (write)
+                    kind = "write";
+                what = $sformatf("%s of EVENT %0d edges after a SYSREF edge is accepted", kind, after);
+                sysref_pulse_edge = accept - 2;
+                request_at(request);
+                aimed_access_edge = access;
+                if (write)
+                    reg_write(ADDR_EVENT, 32'h1 << EVENT_SYSREF_SEEN);
+                else
+                    expect_register(ADDR_EVENT, 32'd0, ~(32'h1 << EVENT_SYSREF_MISMATCH), what, 0, after);
+                while (edge_count < accept + 4)
+                    wait_edges(1);
+                sysref_pulse_edge = -1;
+                expect_events(32'(mismatch) << EVENT_SYSREF_MISMATCH, 32'hFFFF_FFFF, $sformatf("%s, next read", what),
+                              write ? int'(after == 0) : 1);
+            end
+            sysref_mode = SYSREF_PERIODIC;
+        endtask
+
         // LANE_EN WRITTEN AT A RELEASE POINT
         // Lane 3 is disabled by an aligned write at edge t - 1 or t, for the
         // release point t of an offset in the window, with the output stopped
@@ -2143,7 +2348,7 @@
                 sysref_pulse_edge = -1;
                 if (realign_count != count + 1)
                     fail($sformatf("testbench: %s did not realign", what));
-                expect_events(32'h1 << EVENT_REALIGNED, 32'hFFFF_FFFF, what);
+                expect_events(32'h1 << EVENT_REALIGNED, 32'hFFFF_FFFF, what, 1);
                 for (int l = 0; l < 4; l++)
                     expect_register(ADDR_PHASE + 12'(4 * l), 32'h8000_0000 | 32'(moved[l]), 32'hFFFF_FFFF, what);
                 wait_edges(100);
@@ -2619,6 +2824,7 @@
                     fail($sformatf("%s: FEC_COUNT %0d reads %h, lane 0 %h", what, l, count[l], count[0]));
             end
             reg_read(ADDR_EVENT, value);
+            judge_events(value, 32'd0, 32'h1 << EVENT_SYSREF_SEEN, -1, what);
             for (int field = EVENT_UNCORRECTABLE / 4; field <= EVENT_CORRECTED / 4; field++)
                 if (value[4 * field +: 4] != 4'h0 && value[4 * field +: 4] != 4'hF)
                     fail($sformatf("%s: EVENT %h, lanes with the same input differ in FEC events", what, value));
@@ -3044,6 +3250,9 @@
                 end
             end
         end
+        if (seen_judged + seen_free > 0)
+            $display("NOTE  SYSREF_SEEN judged in %0d reads of EVENT, left free in %0d with a SYSREF edge inside the access",
+                     seen_judged, seen_free);
         if (error_count == 0) begin
             $display("BENCH PASS");
             $finish;
@@ -3110,6 +3319,8 @@
         sysref_previous = 1'b1;
         core_quiet_edges = 0;
         realign_count = 0;
+        seen_judged = 0;
+        seen_free = 0;
         sysref_mode = SYSREF_OFF;
         sysref_kind = SYSREF_PERIODIC;
         sysref_phase = 0;
