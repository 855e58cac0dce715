Zarasai-JRX testbench
=====================

The top-level testbench ``jrx_top_tb`` checks ``jrx_top`` at its ports, from
*Zarasai-JRX interface* alone. It sends four lanes from its own JESD204C
transmitters, drives SYSREF and the register port, and compares the converter
bus with what it sent on every cycle. It never looks inside the design, so
every release, stop and crossbar change is predicted from what the testbench
itself drove and programmed. The lane partition is tested where it stands in
the top, by the same runs.

Structure
---------

The bench is plain SystemVerilog with classes, and runs in Verilator
(``--binary --timing``) and in the team's four-state simulator (*Tools*,
Steps).

- ``jrx_tb_pkg`` holds the register map, the sample values, the crossbar's
  reset map, the FEC arithmetic, error counting and the bench's own random
  number generator, so that every simulator draws the same values for a seed.
- ``jrx_tb_transmitter_pkg`` is the transmitter of one lane.
- ``jrx_tb_scoreboard_pkg`` checks the converter bus.
- ``jrx_tb_reg_driver`` is the host side of the register port, with its
  protocol checks. One process in it performs every transfer, taking requests
  from a small queue. A test submits a request and waits until it is served.
- ``jrx_top_tb`` holds the clocks and resets, the SYSREF generator, the LEMC
  prediction, a small SerDes model and the register mirror. The class
  ``test_sequencer`` inside it holds every timed step and the twelve runs.
- ``tb/bench.mk`` holds two make targets that run outside CI (Running).
- ``tb/cells/sg13g2_slgcp_1.v`` is a functional model of the kit's clock gate
  (latch open while the clock is low, output the clock AND the latch). The
  kit's own model drives its function from timing-check signals, which a
  simulation without timing checks leaves unknown.

The timed steps are class methods, not module tasks, because Verilator
copies a module task into every place that calls it. With the runs nested
through bring-up, release and register access, that made one coroutine of
about 220,000 lines of C++, which took nine minutes to compile. A class method
is compiled once and called.

Inputs change at the falling edge of their clock and outputs are sampled
there, half a cycle after the edge that launched them. Edges of ``core_clk``
are counted from the start, and every prediction is stated in those numbers.
``core_clk`` takes its period from ``+period_ns`` and ``reg_clk`` runs at
20 ns, starting 3.3 ns later.

Transmitter
-----------

Each lane has its own transmitter object, as *Zarasai-JRX interface* (Lane
stream) describes it.

- The sample in lane slot ``s`` of word ``w`` on lane ``l`` is a mixing
  function of ``(w, l, s)``, so every sample on the bus can be traced back to
  its lane, slot and word.
- The scrambler runs over payload bits only, across block and multiblock
  boundaries, and its state is 58 bits.
- The FEC parity of each multiblock is divided out bit by bit, 128 steps a
  cycle, and sent in ``h[0]`` to ``h[25]`` of the next multiblock. ``h[26]`` is
  EoEMB and ``h[27]`` to ``h[31]`` the pilot.
- Extended multiblocks are counted from word 0 of the transmitter, which is
  the transmitter's own LEMC. SYSREF is generated from the same count, as in a
  subclass 1 link. A change of E takes effect at a multiblock that is a
  multiple of both lengths.
- The line stage delays each lane by a bit offset of 0 to 131 and then by a
  skew in whole cycles, and may swap the polarity of the pins.
- Channel errors flip chosen codeword bits of a chosen multiblock: payload
  bits below 2048, and ``b[1]`` of the next multiblock's parity headers above.
  A header with the wrong EoEMB can also be sent. For an error that the
  receiver cannot correct, the expected output carries the error and its two
  descrambler copies 39 and 58 bits later. Errors are kept for the next 256
  words, and a test that places errors so far ahead that they would overwrite
  unsent ones fails.
- Framing errors leave the payload and the FEC parity alone. An invalid header
  flips ``b[0]`` and keeps the stream bit ``b[1]``, on every n-th block of a
  run of blocks. The pilot can be left out of a run of multiblocks or of every
  n-th multiblock, an extra EoEMB can be sent in multiblock 1 of every n-th
  extended multiblock, and EoEMB can be left out of every n-th multiblock.

The SerDes model raises ``sd_ready`` a few cycles after ``sd_reset`` falls and
drops it while ``sd_reset`` is high. For the lane comparison of the ``lanes``
run it can instead hold ``sd_ready`` high whatever ``sd_reset`` does, give
every lane the line word of lane 0, and make both headers of the word sampled
at one chosen edge invalid.

The transmitter is held against the reference model in the ``workload`` run.
The run reads ``tests/cases/tx_e2_payload.hex`` and ``tx_e2_stream.hex`` (128
words at E = 2 from the first block of an extended multiblock, scrambler state
zero, no bit offset), encodes the payload and requires the same 132-bit words.
It fails when either file is missing or short.

SYSREF and the LEMC
-------------------

SYSREF pulses are four cycles wide. The generator places the edge so that the
LEMC takes 0 a chosen number of cycles (the SYSREF phase) before a transmitted
extended multiblock is sampled. It sends one pulse or a pulse every one, two
or four extended multiblocks, and can hold SYSREF high. A single pulse can
also be placed so that its first high sample falls on a chosen edge.

The testbench predicts the LEMC from the SYSREF edges it drove, by the rule in
*Zarasai-JRX interface* (SYSREF and the LEMC). The first sample high after a
low one at edge ``n`` loads the LEMC at ``n + 2``. During core reset and the two
edges of the reset synchronizer, SYSREF counts as high. A disagreeing edge
with ``REALIGN_EN`` set reloads the prediction and predicts a stop at that edge.
A write that changes E clears the prediction until the next accepted edge.
An edge accepted at the write's edge ``w`` or at ``w + 1`` aligns nothing, so
the ``realign`` run, which places edges there, clears the prediction again
once the stop at ``w + 1`` has shown ``w``.

Release prediction
------------------

A bring-up parks ``OFFSET`` where no release can happen, at 127 for E below 8,
programs E and the lane enables, and waits for SYSREF, lock and a valid
``PHASE`` on every enabled lane. Phases are read only after one extended
multiblock has passed since the LEMC was loaded. At E = 8 every offset is
reached, so ``window_e8`` first learns the phases in a bring-up that is not
judged, and afterwards parks the offset on a lane's own phase, which is
outside the window.

Phases wrap every 16E cycles, so they cannot show which lane is early. The
testbench knows each lane's delay on the line (skew and bit offset), and takes
the earliest and latest lanes from that. The window is the free arc from the
latest lane's phase to the earliest lane's, and ``REF_PHASE`` is put in its
middle. The offset is placed at the window's low edge, its high edge or a
quarter of the way in. Whether an offset lies in the window is decided by the
contract's rule, with ``d_l`` and ``o`` counted from ``REF_PHASE``.

``RELEASE`` is then written just after an edge at which the LEMC took the new
offset, so that the release edge is the first edge with that LEMC value after
the write. For E of 2 and more the write ends before the next such edge, and
the release edge is predicted exactly. At E = 1 the write can take longer than
16 cycles, and the prediction is the set of such edges during the write.

When ``dac_valid`` rises, the release edge is the latest edge before it at
which the predicted LEMC took the offset. It must lie in the prediction, and
``dac_valid`` must rise 6 edges after it.

Checks
------

The scoreboard checks ``dac_valid`` and ``dac_data`` on every cycle.

- While ``dac_valid`` is low, ``dac_data`` is zero. Unknown bits fail.
- At each release, every enabled lane's slots are traced back to a transmitted
  word. All lanes must carry the same word, and it must start an extended
  multiblock. The difference between the lanes' words is the spread.
- From then on every output slot must equal the transmitted sample that the
  active map selects for it, word after word without gaps. A disabled lane's
  slots are zero.
- The transmitter-to-bus latency (the edge of a word on the bus less the edge
  that sampled it at a lane without skew) is kept for each release and
  compared across resets, realignments and lane changes.
- A fall of ``dac_valid`` is allowed only after a cause that the test created
  after the release that the fall ends. After a realignment at edge ``t``,
  ``dac_valid`` must be high in the cycle before edge ``t + 6`` and low after
  it.
- A crossbar commit written while the output runs must take effect at the
  first word released at an edge where the LEMC takes ``OFFSET`` after the
  write, on all 32 slots at once. A commit while the output is stopped takes
  effect at the next release. Where a run aims a commit at a copy edge, the
  map must change on the bus at the predicted edge.
- Every release edge is counted to the edge at which each enabled lane's slots
  carry the start of an extended multiblock. That is the lane's release
  latency, which must be 6 on every lane at every release.

Other outputs are checked on every cycle as well.

- ``scan_out`` is zero (``scan_in`` carries a pseudo-random pattern).
- ``laneN_sd_reset`` is high for a disabled lane and follows ``SD_RESET`` for an
  enabled one. ``laneN_sd_polarity`` follows ``POLARITY`` for an enabled lane.
- While ``core_rst_n`` is low, ``dac_valid`` is low, ``dac_data`` is zero, and
  every lane drives ``sd_reset`` high and ``sd_polarity`` low, from the first
  sample after the reset falls.

Every output is judged from the fall of the power-on reset on, whatever the
design's state before it. ``reg_ack`` and ``reg_rdata`` are judged from the
first ``reg_clk`` edge after that fall.

The register driver checks every transfer.

- ``reg_rdata`` is zero at every ``reg_clk`` edge outside the acknowledge of a
  read, and stays put while that acknowledge is high.
- ``reg_ack`` never rises without a request, and is never unknown.
- From the first ``reg_clk`` edge after ``reg_rst_n`` falls, ``reg_ack`` is low
  and ``reg_rdata`` zero. Between the fall and that edge neither is judged.
- ``reg_ack`` rises and falls within the contract's 6 ``reg_clk`` plus 4
  ``core_clk`` cycles.
- While the host holds ``reg_req`` high after the acknowledge, ``reg_ack``
  stays high and ``reg_rdata`` does not change. Requests are held in this way
  for 1 to 4 cycles in the ``workload`` run.

A register read is compared with the register mirror, or with a value that the
test expects, under a mask.

Runs
----

Each run starts from power-on reset. Both resets are driven high for 3 ns,
fall together and stay low for 120 ns, twice the contract's minimum, so the
reset begins with a real falling edge whatever level the ports start at.
Every later reset lasts the minimum of 60 ns, asserted at a random point
inside a cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 48 24 16

   * - Run
     - Stimulus
     - Checks beyond the scoreboard
     - Review case
   * - ``workload``
     - Reference-model cross-check. Reset values of every register, field
       widths of ``LINK``, ``RELEASE``, ``SERDES`` and ``XBAR_SEL``, writes to
       read-only registers, unmapped addresses, address bits 1 and 0, a
       commit while stopped. E = 4, bit offsets
       0, 45, 66 and 127, skews up to 5, SYSREF every two extended
       multiblocks. About 4,000 cycles of traffic with status reads, whose
       requests are held for 0 to 4 cycles after the acknowledge.
     - Transmitter equals the model. Throughput. No events, FEC counts zero.
       ``reg_ack`` held while the request is.
     - DR-6
   * - ``offsets``
     - Two sets of bit offsets, (0, 37, 66, 103) and (65, 131, 1, 67), with
       a core reset between them. Clean data.
     - FEC counts and events zero after release and after 600 cycles.
     - DR-1
   * - ``fec``
     - Bursts at the first codeword bits, the last payload bits, 9 bits
       across a word boundary, parity only, from payload into parity, the
       last codeword bits, one bit, nine ones, and 9 bits from the last
       payload bit. Three uncorrectable errors (two bits 1,400 apart, two
       bits 20 apart, the first and last codeword bits), each checked against
       every correctable burst. Six parity errors on each lane whose
       syndrome is that of a burst reaching 2 to 9 bits before ``c[0]``.
       Then 128 multiblocks in a row with random errors on every lane: a
       burst of 1 to 9 bits in five of eight, an uncorrectable error in one.
       Then lanes with skews of 0 to 7 cycles, one corrected multiblock at a
       time, and an aligned read or write of its ``FEC_COUNT`` at 16
       consecutive edges around the count.
     - Corrected data equals sent data, the uncorrectable multiblocks pass
       uncorrected, exact ``FEC_COUNT`` values, ``CORRECTED`` and
       ``UNCORRECTABLE`` bits, clearing by write. Reads change from the count
       before to the count after exactly one skew before writes change from
       losing the increment to keeping it.
     - DR-1
   * - ``window_e1``, ``window_e8``
     - Phases learned in a first bring-up. Then at the largest spread,
       16E - 2 cycles (one offset in the window), with phases in order: the
       window offset, and the late lane's own phase. Then two cycles less,
       with the phases across the LEMC wrap: the low edge, and the early
       lane's own phase before the high edge. Then random FEC errors in 16E
       multiblocks at the high edge, where each lane's reader lags its writer
       most.
     - Phases equal after each core reset. Offset outside: no release,
       ``ALIGN_ERR`` set and set again, ``RUNNING`` low, then release when
       the offset moves in. Both edges of one window start from the same
       extended multiblock (latencies ``gap - 1`` apart). Exact FEC counts.
     - DR-2, R2-2
   * - ``core_reset``
     - Core reset alone in mid-traffic with one SYSREF pulse, then with
       SYSREF held high across the end of the reset, then with periodic
       SYSREF. A write in the first ``reg_clk`` cycle after each reset.
     - Equal transmitter-to-bus latency before and after. ``LEMC_ALIGNED``
       stays low while SYSREF stays high after the reset.
     - DR-3, DR-5, DR-6, R2-4
   * - ``reg_reset``
     - Register reset alone at the minimum length, asserted before each
       ``reg_clk`` edge of a write and of a read while the output runs, from
       the edge that samples the request to the one after the acknowledge
       falls, and a write in the first cycle after it.
     - Cut write performed whole or not at all, cut read without effect,
       no access with mixed address or data (all eight select registers
       read back), no acknowledge of the cut transfer, output running,
       configuration unchanged.
     - DR-5
   * - ``reset_cut``
     - Core reset alone at the minimum length, asserted before each
       ``core_clk`` edge of a write and of a read, from the edge before the
       request rises to the one after the acknowledge falls (29 edges), and
       a read in the first cycle after it. Then both resets together at the
       minimum length from random points in traffic, with reads on the port.
     - A cut write is performed on the reset state, a cut read returns the
       value after the reset, and every cut transfer is acknowledged, after
       the reset ends. Equal latency after both resets.
     - DR-5
   * - ``realign``
     - With ``REALIGN_EN`` set, SYSREF moved by 5 cycles and back. With it
       clear, moved by 3 cycles and back. Then E written from 2 to 4 at a
       random time with SYSREF off, twice. Then E written from 4 to 2 with
       ``REALIGN_EN`` clear and one disagreeing SYSREF edge accepted at the
       write's edge ``w``, at ``w + 1`` and at ``w + 2``.
     - Stop at the predicted edge, ``REALIGNED``, new release, latency moved by
       5 and back. ``SYSREF_MISMATCH`` without a stop. After a change of E,
       ``LEMC_ALIGNED`` low and no release until SYSREF, and equal latency
       for both write times. Edge at ``w``: ``SYSREF_MISMATCH`` and
       ``LEMC_ALIGNED`` low. At ``w + 1``: no event and ``LEMC_ALIGNED`` low.
       At ``w + 2``: ``LEMC_ALIGNED`` high. The run fails if no edge met
       ``w + 1``.
     - DR-6, R2-1
   * - ``remap``
     - New map in the shadow registers, commit just after an output boundary,
       one more shadow write before the boundary. Commit while stopped. Commit
       pending when the output stops. Then, with the offset chosen so that a
       copy edge falls on an aligned access, a commit written at the copy
       edge of an earlier one, and a select written at a copy edge.
     - Map unchanged before the boundary, all 32 slots change on one word at
       the boundary, ``COMMIT`` reads 1 until then and 0 after. Commits while
       stopped read 0 at once and hold at the next release. The commit at
       the copy edge: first copy at that edge, ``COMMIT`` still 1, second
       copy one extended multiblock later. The select written at the copy
       edge is not in that copy, reads back, and is copied by the next
       commit.
     - DR-4, R2-5
   * - ``lanes``
     - Lanes 2 and 3 with swapped pins and ``POLARITY`` set. Lane 3 disabled,
       then enabled while the others run. Lane 1 disabled and enabled again.
       ``SD_RESET`` on lane 0. ``sd_ready`` low on lane 2 for a while.
       ``SD_RESET`` and ``POLARITY`` on every lane, and every lane disabled
       with its polarity request high. Then every lane carries lane 0's
       stream, ``sd_ready`` is held high through the lane resets, and all
       lanes are enabled four times, three of them with both headers broken
       in the word sampled one edge before, at and after the end of the
       lane reset (found from the first enable).
     - Disabled lane's slots zero, ``sd_reset`` high, no lock bits and no
       valid phase. A stop and a new release at each change, no old samples,
       ``LOCK_LOSS`` for the lane that lost lock, lane held out of lock while
       ``sd_ready`` is low, equal latency. ``sd_reset`` and ``sd_polarity`` of
       every lane. Lanes with the same input show the same lock bits in
       every ``STATUS`` read and the same decision phase.
     - R2-3
   * - ``emb_error``
     - E = 4. Single wrong EoEMB bits on each lane while the lanes lock and
       after lock before any SYSREF, one while running, then wrong EoEMB in
       two extended multiblocks in a row on lane 0. While running, on every
       lane: 15 invalid headers on every other block, then 31 on the second
       block of each word and 31 on the first; the pilot left out of 3
       multiblocks in a row, then of 4; one extra EoEMB, then one in each of
       two extended multiblocks in a row. With the lanes enabled again: one
       invalid header in 60, the pilot left out of every fourth multiblock,
       an extra EoEMB in every other extended multiblock, then in every
       third. Then E = 1 with EoEMB left out of every third multiblock, and
       then sent in every one.
     - Locks kept and release aligned after single errors. Loss of lock,
       ``LOCK_LOSS`` on every lane that lost it, new release with equal
       latency after repeated ones. No header lock, no multiblock lock and no
       extended-multiblock lock under the four patterns that forbid them,
       and lock under the others.
     - R2-6

Figures
-------

.. list-table::
   :header-rows: 1

   * - Line
     - Printed by
     - Meaning
   * - ``FIGURE throughput_gbps``
     - ``workload``
     - 512 bits for every cycle with ``dac_valid`` high over the time from the
       first to the last such cycle of the traffic phase, in Gb/s
   * - ``FIGURE release_latency_cycles``
     - every run that releases
     - the largest release latency measured, in cycles. The run fails if the
       latencies within it differ, or differ from 6.
   * - ``FIGURE lane_latency_spread_cycles``
     - every run that releases
     - the largest difference between the words that lanes carry on the first
       cycle of a release, in cycles
   * - ``FIGURE release_latency_laneN_cycles``
     - every run in which lane N is released
     - the largest release latency of lane N, in cycles. The run fails if the
       lane's latencies differ, or differ from 6. A ``NOTE`` line beside it
       gives the number of releases and the smallest latency.

Running
-------

A run is selected with ``+test=NAME`` and a seed for the random choices with
``+seed=N`` (default 1). Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a
watchdog ends it at 400 us of simulated time (9 ms for ``saturation``). Runs
start from the project root, because the cross-check reads ``tests/cases``.
``+xbar_slots=16`` gives the bench the pair encoding of the select registers
for a design built with ``XBAR_SLOTS = 16``.

The design's files are ``rtl/common``, ``rtl/lane`` and ``rtl/top``, with the
kit's SRAM model (``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist.v`` with ``FUNCTIONAL`` defined). In
Verilator, with ``FILES.f`` listing those, the clock gate model and the bench
files in the order above::

    verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
        --x-initial unique --x-assign unique \
        --top-module jrx_top_tb -f FILES.f --Mdir build/bench/obj -o jrx_top_tb
    build/bench/obj/jrx_top_tb +test=workload +period_ns=7.5

Building takes about 12 s on four threads, against about 6 s for the design
with a bench that only toggles its inputs. Under the sign-off bench check the
twelve runs take about 3 s of simulation together, against its 40 s. A random
start state is selected at run time with ``+verilator+rand+reset+2
+verilator+seed+N``, or all ones with ``+verilator+rand+reset+1``.

Two make targets in ``tb/bench.mk`` run outside CI, in the four-state
simulator:

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``bench-xbar16``
     - sets the top's default ``XBAR_SLOTS`` to 16 in a copy of
       ``rtl/top/jrx_top.sv``, synthesizes ``jrx_top`` from it once, and runs
       all twelve runs on that RTL with ``+xbar_slots=16``. Every run checks
       the converter bus through the crossbar, and ``workload`` and
       ``remap`` check the pair encoding of ``XBAR_SEL`` and maps switched in
       pairs. It fails when the default is not found, synthesis writes no
       netlist, or a run does not end in ``BENCH PASS``.
   * - ``bench-saturation``
     - the run ``saturation``: 65,540 multiblocks with a corrected burst on
       lanes 0 and 1 and an uncorrectable error on lanes 2 and 3 (about
       1.05 million cycles). Counts one below and at 0xFFFF, held there with
       the event bits set again, and a write that clears both counts of its
       lane and no other, after which the count runs again.

Readings of the interface
-------------------------

Where *Zarasai-JRX interface* leaves a point open, we read it as follows.

- The acknowledge limit counts from the ``reg_clk`` edge that samples
  ``reg_req`` and is rounded up to the next ``reg_clk`` edge, because
  ``reg_ack`` changes only there. If a core reset falls into a transfer, the
  count starts three ``reg_clk`` cycles after ``core_rst_n`` rises. The first
  transfer after a register reset may take twice the limit, once for the
  register side to return to idle and once for the transfer.
- A transfer counts as cut by a core reset when the reset asserts before the
  ``reg_clk`` edge on which ``reg_ack`` rises.
- The host is reset with the register side, so it lowers ``reg_req`` when
  ``reg_rst_n`` falls and abandons the transfer.
- A disabled lane drives ``laneN_sd_polarity`` low, as a lane held in reset.
- ``laneN_sd_reset`` and ``laneN_sd_polarity`` follow a register write within
  8 edges of its acknowledge. A core reset clears ``LANE_EN`` and is asserted
  asynchronously, so every lane drives ``sd_reset`` high and ``sd_polarity``
  low from the first sample after ``core_rst_n`` falls.
- When a lane is disabled while the output runs, the words still on their way
  out (at most 6) may carry zero or the lane's samples in its slots.
- The core reset is asserted asynchronously, so ``dac_valid`` and
  ``dac_data`` are zero from the first sample after ``core_rst_n`` falls
  until a release. ``dac_data`` is zero whenever ``dac_valid`` is low.
- A reset has acted once it has fallen. Power-on reset is the first fall of
  both resets, and from then on every output is judged, so no value from a
  random or all-ones start is ever judged, and none may remain after the
  fall.
- The register side is idle (``reg_ack`` low, ``reg_rdata`` zero) from the
  first ``reg_clk`` edge after ``reg_rst_n`` falls. The interface has the
  port's outputs change on that edge and states no earlier fall, so a design
  that clears ``reg_ack`` at the fall itself and one that clears it at that
  edge both pass.
- The host may hold ``reg_req`` high for some cycles after ``reg_ack`` rises.
  ``reg_ack`` stays high until ``reg_req`` falls, because the contract has
  the block lower it only after the host has lowered the request.
- A disabled lane is held in reset, so its ``STATUS`` lock bits are 0 and its
  ``PHASE_VALID`` is 0 while it is disabled.
- ``EVENT.LOCK_LOSS`` is not set for a lane that software disables, since it is
  no longer an enabled lane.
- FEC counts and events stay zero on clean data from reset on, before lock
  included. They also stay zero while invalid headers, missing pilots or
  extra EoEMB bits make a lane lose lock and lock again, since none of these
  touches a codeword.
- Header lock is judged from both sides of its rule, which counts headers in
  windows of 64 that the testbench cannot see. Fifteen invalid headers on
  every other block keep it, because no window can hold more than 15.
  Thirty-one on every other block lose it, because one of the windows they
  cross holds at least 16. One invalid header in every 60 blocks leaves no 64
  valid headers in a row, so a lane never reaches header lock under it.
- Multiblock lock is required to stay off while the pilot is missing from
  every fourth multiblock. The contract's four pilots in a row are necessary
  for lock but not shown to be enough while the lane still hunts, since a
  pilot pattern can also appear in the parity bits. With the pilot missing
  from every fifth multiblock, lane 2 of the ``emb_error`` run did not lock
  within about 80 multiblocks while the other three did, so the testbench
  asks for no lock time.
- Extended-multiblock lock must stay off while every other extended
  multiblock carries an extra EoEMB, since two clean ones never follow the
  first EoEMB seen. With an extra EoEMB in every third it must come and hold,
  because two clean extended multiblocks follow each disturbed one and a
  single wrong EoEMB changes nothing once locked. At E = 1 with EoEMB left
  out of every third multiblock it must stay off, because every EoEMB seen is
  followed by one clean extended multiblock and then a wrong one.
- Every lane follows the same rules, so lanes that one write enables and that
  receive the same line words and ``sd_ready`` report the same lock bits in
  every ``STATUS`` read and the same decision phase, whatever a lane saw
  before it was disabled.
- The register port takes the same number of edges from a request to its
  access whatever the address and direction, as long as the request is made
  at the same phase of the two clocks with the port idle. The testbench uses
  this only to aim an access at an edge. The edge itself comes from an
  outcome that the interface times: the stop at ``w + 1`` after a write that
  changes ``LANE_EN`` or E at ``w``.
- A read of ``FEC_COUNT`` performed at the edge of a count returns the count
  from before it, and a write there clears both counts and loses that
  increment. The edge of a count cannot be seen, so the testbench moves it
  against a fixed access edge by the lane's skew and requires the reads to
  change one skew before the writes, which is what the two rules give
  together.
- The largest skew is the one that *Zarasai-JRX specification* (Buffer budget
  and lane skew) derives, a spread of decision phases of 16E - 2 cycles. The
  testbench reaches it by changing the late lane's skew after it has measured
  the phases.

Status
------

On the RTL as it stands, with every lane's clock running while the core reset
is asserted, all twelve runs pass from a zero start in Verilator. They also
pass from a random start (``+verilator+rand+reset+2`` with seeds 1 to 3) and
from all ones, and in the four-state simulator with seeds 1 to 5, with a
random two-state start of ``jrx_top`` (seeds 1 to 3) and with an all-ones
two-state start. Every run prints a release latency of 6 cycles on every
lane, a lane spread of 0, and ``workload`` a throughput of 68.267 Gb/s. The
sign-off coverage check reaches 100% of lines (690) and branches (276) at
``jrx_top``, and 100% of lines (424) and branches (166) at ``jrx_lane``.
``bench-xbar16`` passes all twelve runs with ``XBAR_SLOTS = 16``, whose
synthesis gives 49,175 cells for the whole block, and ``bench-saturation``
passes.

The sign-off gate-level check passes all twelve runs on the synthesized and
the final netlist of the top, from three random starts and from all ones, in
62 s.

The faults that a random start showed on earlier RTL (lock bits and FEC
counts on lanes that were never enabled, ``sd_reset`` low on a disabled lane,
and ``dac_data`` not zero while ``dac_valid`` was low for about 90 cycles) are
not seen. The sign-off bench check runs from zeros. Its mutants check also
runs from all ones, and its gate-level check from random states too.

Mutants
~~~~~~~

The sign-off mutants check gives these results. Draws 2 and 3 are
``--seed 2`` and ``--seed 3`` of the top.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - Survivors
   * - ``jrx_top``, default
     - 28 of 30
     - 20 of 20
     - 12 and 23, which change no port (below)
   * - ``jrx_top``, draw 2
     - 28 of 30
     - 18 of 20
     - 15, 21, 95, 105
   * - ``jrx_top``, draw 3
     - 25 of 30, under the 26 that the check asks for
     - 18 of 20
     - 10, 17, 18, 22, 25, 94, 104
   * - ``jrx_lane``, default
     - 30 of 30
     - 20 of 20
     -

The default draw's survivor 108 (``sd_ready_q`` of lane 0 without reset) is
caught by the lane comparison of ``lanes``: with ``sd_ready`` high through the
lane reset and both headers broken in the word sampled at the end of the
reset, lane 0 judges that word, slips and locks later than the other lanes.
The lane's survivor 23 (a case match of ``good`` in extended-multiblock lock)
lets a lane lock one extended multiblock early when the first EoEMB that it
sees falls on the last multiblock of its own count, as it always does at
E = 1, and is caught by the pattern at E = 1 in ``emb_error``. The per-lane SerDes controls of ``lanes`` catch draw 2's 31
and 100 and draw 3's 27.

The other survivors of draws 2 and 3 fall into three groups.

- 10, 22 and 25 change no port in functional mode. 22 is the same term as the
  default draw's 23, stuck the other way, and 10 is covered by step 5 of that
  argument, because the one entry that a stale ``wr_valid`` can write at the
  first edge in reset is written again before it is read. The register of 25
  (``stage1_clean`` of lane 2's decoder) is read only in the cycle after
  ``stage4_valid``, four edges after it loads. With the fault it loads the
  inverted value and then inverts itself at each of the next three edges, so
  it holds the right value when it is read.
- 15, 17, 18 and 21 are synchronizer stages without a reset (15 and 17) or the
  second stage of the register-reset synchronizer (18 and 21). Each moves
  ``reg_ack`` by at most one ``reg_clk`` cycle, within the limits of the
  interface: a first acknowledge after a reset a cycle earlier, or
  ``reg_ack`` falling at the first ``reg_clk`` edge after ``reg_rst_n`` falls
  instead of at the fall itself.
- 95 and 104 act only at counts of 0x8000 and more, which ``bench-saturation``
  reaches and the sign-off runs do not. 94 makes a lane decode the last
  multiblock before it aligns, and 105 shortens the hold after a block-phase
  move, so both change only which multiblocks before lock are counted and how
  soon a lane locks, which the interface does not state.

Survivors without a port effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two survivors of the default draw change no port under any input sequence in
functional mode (``scan_en`` and ``test_mode`` at 0), so no test can catch
them. The reasoning follows the RTL.

Survivor 23 holds lane 2's clock enable at 1 (``~core_rst_sync_n`` stuck at 1
in ``lane_en | {4{~core_rst_sync_n}}``), so lane 2's clock also runs while the
lane is disabled. The two designs differ only in clock edges at which lane 2
is held in reset, and in one edge when it is disabled.

1. Every register of the lane that has a reset is held by it, asynchronously,
   while the lane is disabled or the core is in reset, so the extra edges
   change none of them. Every output of the lane comes from such a register.
2. The registers without a reset are data stages loaded at every edge (the
   SerDes port register, the gearbox stages, the stream-bit history of the
   multiblock alignment, the write data, the syndrome division, the read-data
   register and the descrambler history), the header history of the header
   lock, which is cleared at every edge while the lane is not locked, the FEC
   decoder's stage registers and the correction table's entries, which load
   only with valid bits that the reset clears, and the SRAM contents.
3. When the lane is enabled, its clock gate opens at once and its reset is
   released two edges later, in both designs. Those two edges clear the
   header history. The header lock judges no header until three cycles after
   the registered ``sd_ready`` is seen, and by then the port register and
   the gearbox stages hold only words sampled at edges that both designs
   have. No other data stage is read before the lane has header lock.
4. The valid bits of the decoder and of the table are held at 0 by the reset,
   so the stage registers and entries that they guard are loaded again before
   they are read.
5. The SRAMs write only with ``wr_valid``, which the reset holds at 0. At the
   edge at which the lane's reset asserts, the lane still sees its clock in
   the modified design and takes one more step, which can write one entry.
   After the lane is enabled again, the reader reads only entries written
   since, because its first start follows at least 2E + 1 multiblocks of
   writing, and the entry that it primes from is the one before that start.

So from the end of each lane reset the two designs hold equal values in every
register that can reach a port.

Survivor 12 holds lane 3's FEC restart flag at 1 (``restart_valid`` in
``jrx_fec``). The flag tells the FEC decoder and the correction table that
word 0 of slot ``wr_slot`` is being written. Held at 1, it names ``wr_slot``
in every cycle, written or not.

1. ``wr_slot`` is the registered slot count of the multiblock alignment. It
   only ever steps by one, at the end of a multiblock or when a pilot is found
   while hunting, and a lane reset clears it together with the decoder and the
   table.
2. The syndrome of the multiblock in slot ``s`` is complete at word 12 of slot
   ``s + 1``, and the decoder's result follows five cycles later, while
   ``wr_slot`` is ``s + 1``, ``s + 2`` or, after a pilot found, ``s + 3``. The
   decoder's stale-decision check compares ``wr_slot`` with ``s``, so it never
   fires with or without the fault, and no entry is written in a cycle in
   which it is cleared.
3. The table then clears entry ``e`` in every cycle in which ``wr_slot`` is
   ``e``, where the design clears it only at word 0 of slot ``e`` with
   ``wr_valid``. The extra clears fall at words 1 to 15 of that slot, when the
   entry has just been cleared and is not set again before the writer leaves
   the slot (step 2), and in cycles in which the lane is not aligned and its
   count passes slot ``e``.
4. An entry matters only when the reader reads it for a released word, or for
   the priming read before a release. While the output runs, every entry that
   the reader reads was written at most D + 16E + 1 cycles earlier, 173 at
   E = 8 with the decision delay D of at most 44 (*Zarasai-JRX
   specification*, Buffer budget and lane skew), while the lane was aligned,
   and its decision was written while the writer was in the next two slots. In 173 cycles the writer's count moves by less than 11
   slots, so it does not come back to the entry's slot, and no extra clear
   falls between the decision and the read.
5. When the lane loses alignment, the output stops within three cycles, and
   the reads in between are covered by step 4. A new release needs the lane
   locked again with a new decided start, and every entry that the new output
   reads, the primed one included, is written after the lane is aligned again
   and cleared at its word 0 in both designs.

So every mask that reaches a released word is the same in both designs.

Faults seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was seen to fail on a bad input. Port-level faults were placed
between the bench and a copy of the design kept outside the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - one cycle of extra output latency
     - ``workload``
     - latency 7 instead of 6
   * - SYSREF one cycle late into the design
     - ``workload``
     - latency 7 instead of 6
   * - converters 0 and 1 swapped
     - ``workload``
     - lane 0 carries no transmitted word
   * - lane 2's slots one word late
     - ``offsets``
     - lane 2 carries no transmitted word
   * - one ``dac_data`` bit stuck at 1
     - ``workload``
     - lane 0 carries no transmitted word
   * - ``dac_data`` held while ``dac_valid`` is low
     - ``core_reset``
     - ``dac_data`` not zero while ``dac_valid`` is low
   * - last nonzero read data held on ``reg_rdata``
     - ``workload``
     - ``reg_rdata`` changes during a read acknowledge and is not zero
       outside one
   * - ``reg_ack`` eight ``reg_clk`` cycles late
     - ``workload``
     - acknowledge later than the limit
   * - ``sd_reset`` held low
     - ``workload``
     - ``lane0_sd_reset`` low on a disabled lane
   * - ``scan_in`` driven onto ``scan_out``
     - ``workload``
     - ``scan_out`` not zero
   * - one bit error on lane 1 every 500 cycles
     - ``offsets``, ``workload``
     - ``FEC_COUNT`` and ``EVENT.CORRECTED`` not zero
   * - three unreset stages ORed into ``dac_valid``
     - every run, from a random or all-ones start only
     - ``dac_valid`` high at edge 1, inside power-on reset
   * - ``dac_valid`` cleared two edges after core reset asserts
     - ``offsets``, ``window_e1``, ``window_e8``, ``core_reset``,
       ``reset_cut``
     - ``dac_valid`` not low during core reset
   * - ``lane1_sd_reset`` low for two edges after core reset asserts
     - ``offsets``, ``window_e1``, ``window_e8``, ``core_reset``,
       ``reset_cut``
     - ``lane1_sd_reset`` is 0 during core reset
   * - ``reg_ack`` low after two cycles while ``reg_req`` is still high
     - ``workload``
     - ``reg_ack`` fell while ``reg_req`` was still high
   * - ``reg_ack`` left out of the register reset
     - ``reg_reset``, ``reset_cut``
     - ``reg_ack`` high with no transfer in progress
   * - acknowledge passed on during a core reset
     - ``reset_cut``
     - transfer cut by core reset acknowledged during the reset
   * - a SYSREF edge at the edge after a write of E taken as disagreeing
     - ``realign``
     - ``SYSREF_MISMATCH`` for the edge accepted 1 edge after the write
   * - a commit at the copy edge of an earlier one cleared by that copy
     - ``remap``
     - committed map not in use at the first boundary after the write
   * - an increment winning over a write of ``FEC_COUNT``
     - ``fec``
     - ``FEC_COUNT`` reads 2 after a write
   * - no saturation of the corrected count
     - ``saturation``
     - ``FEC_COUNT`` reads 2 past saturation
   * - ``sd_polarity`` left out of the lane reset
     - ``lanes``
     - ``lane0_sd_polarity`` is 1 on a disabled lane
   * - ``sd_reset`` not following ``SD_RESET``
     - ``lanes``
     - ``lane0_sd_reset`` is 0 with ``SD_RESET`` set
   * - ``sd_ready_q`` of one lane left out of its reset
     - ``lanes``
     - lanes with the same input differ in lock
   * - ``good`` of one lane's extended-multiblock lock set on entering
       verification at the end of an extended multiblock
     - ``emb_error``
     - extended-multiblock lock with every third EoEMB left out at E = 1
   * - ``XBAR_SLOTS = 16`` with the bench's 32-slot encoding, and the reverse
     - ``workload``, ``remap``
     - ``XBAR_SEL`` reset values, shadow selects and committed maps differ

The transmitter cross-check failed with the reference files missing and with
one digit of the stream file changed. The guard against errors placed too far
ahead failed when the six rounds of parity errors in ``fec`` were placed at
once. The framing checks of ``emb_error`` and the random FEC errors were seen
to fail through the mutants that they catch.

Limits
------

- The release edge is found from the latest edge at which the LEMC took the
  offset, so a latency of 6 plus a whole number of extended multiblocks would
  pass the latency check. The predicted release edge, the first-word check and
  the transmitter-to-bus latency bound it instead.
- Buffer overrun (``EVENT.OVERRUN``) is not exercised, because no input
  sequence at the ports reaches it. Writer and reader keep their distance from
  the release on, and at a release the distance is at most D + 16E + 1
  entries, with a decision delay D of at most 44 cycles (*Zarasai-JRX
  specification*, Buffer budget and lane skew), since a locked lane reports a
  decided start every 16E cycles. That is 173 entries at E = 8, where an
  overrun needs 241.
- Counter saturation runs only in ``bench-saturation``, outside CI and the
  sign-off runs. The same-edge cases of counts and accesses run in ``fec``.
- A commit or a select write aimed at a copy edge relies on the register
  port's delay, which the run measures from a stop. A delay one edge longer
  than measured would give the same outcomes for both cases.
- No lock time is bounded, since the contract gives none. A lane that locks
  more slowly than the design does now passes as long as the timeouts of the
  bring-up (3,000 cycles and more) are met.
- Shift mode is not part of this bench. ``XBAR_SLOTS = 16`` runs only in
  ``bench-xbar16``, outside CI.
- The SerDes model is ideal apart from ``sd_ready``, polarity and the line
  delays. It has no jitter or slips, and keeps sending data during a SerDes
  reset.
- Core reset cuts are tried before each ``core_clk`` edge of a transfer at
  one random point in the half cycle before it, and register reset cuts
  likewise before each ``reg_clk`` edge. Other points in those half cycles,
  and the phase of the two clocks against each other, are not swept.
