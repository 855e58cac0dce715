Zarasai-JRX testbench
=====================

The top-level testbench ``jrx_top_tb`` checks ``jrx_top`` at its ports, from
*Zarasai-JRX interface* alone. It sends four lanes from its own JESD204C
transmitters, drives SYSREF and the register port, and compares the converter
bus with what it sent on every cycle. It never looks inside the design, so
every release, stop and crossbar change is predicted from what the testbench
itself drove and programmed. The lane partition is tested where it stands in
the top, by the same runs. With ``JRX_LANES=2`` defined, the same bench checks
the two-lane derivative ``jrx_top_l2`` (Two-lane derivative).

Structure
---------

The bench is plain SystemVerilog with classes, and runs in Verilator
(``--binary --timing``) and in the team's four-state simulator (*Tools*,
Steps).

- ``jrx_tb_pkg`` holds the lane count, the register map, the sample values,
  the crossbar's reset map, the FEC arithmetic, error counting and the bench's own random
  number generator, so that every simulator draws the same values for a seed.
- ``jrx_tb_transmitter_pkg`` is the transmitter of one lane.
- ``jrx_tb_scoreboard_pkg`` checks the converter bus.
- ``jrx_tb_reg_driver`` is the host side of the register port, with its
  protocol checks. One process in it performs every transfer, taking requests
  from a small queue. A test submits a request and waits until it is served.
- ``jrx_top_tb`` holds the clocks and resets, the SYSREF generator, the LEMC
  prediction, a small SerDes model and the register mirror. The class
  ``test_sequencer`` inside it holds every timed step and the twelve runs.
- ``tb/bench.mk`` holds the make targets that run the bench outside CI
  (Running).
- ``jrx_reg_port_tb`` and its core side ``jrx_tb_reg_model`` are the
  register port's own testbench, outside the sign-off bench (Register port
  bench).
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
20 ns with its first rising edge at 13.3 ns. Each clock runs in two half
periods of whole picoseconds, the high one the longer, so that 6.667 ns is
kept exactly. ``+reg_phase=K`` (0 to 7) puts reg_clk's first rising edge
(K + 0.5)/8 of a core period after a ``core_clk`` edge, and ``+reg_ppm=N``
runs it N ppm slow (negative: fast). The sign-off runs use neither.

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
drops it while ``sd_reset`` is high. A test can also hold it low from a chosen
edge on. For the lane comparison of the ``lanes``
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

Events at a release point
-------------------------

Some runs place one event in the last cycles before a release point ``t``,
with the output stopped, ``LEMC_ALIGNED`` set and every lane locked, and
require the outcome that *Zarasai-JRX interface* (Release) gives for it. The
testbench knows ``t`` from its LEMC prediction. Where the outcome is a
release, its edge is predicted exactly and the scoreboard checks the latency
of 6 on every lane and equal words across the lanes. ``ALIGN_ERR`` is judged
by ``EVENT`` reads whose access edges lie between two release points.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Event
     - How it is placed
     - Required outcome
   * - First report of the late lane with phase ``O - 2``, ``O - 1`` or ``O``
       (``window_e1``, ``window_e8``)
     - The lanes lock with SYSREF off. The first alignment at edge ``a`` then
       makes every phase invalid, and lane ``l`` sets ``PHASE_VALID`` again
       at edge ``a + phase + 1``. ``OFFSET`` is placed 2, 1 or 0 cycles after
       the late lane's phase, with ``REF_PHASE`` on the early lane's phase
       and every other lane reporting before the check cycle.
     - No release and no ``ALIGN_ERR`` at ``a + O``. At ``a + O + 16E`` the
       release for ``O - 2`` and ``O - 1``, and ``ALIGN_ERR`` without a
       release for ``O``.
   * - ``EMB_LOCK`` of lane 2 falling at ``t - 1`` or ``t`` (``lanes``)
     - ``sd_ready`` of lane 2 goes low at an edge chosen with the delay to
       the fall of ``EMB_LOCK``, which the run measures first from the stop
       that a lock loss causes (3 edges).
     - At ``t - 1`` no release. At ``t`` the release, with ``dac_valid``
       high in the one cycle after edge ``t + 6``. ``LOCK_LOSS`` of lane 2
       and no ``ALIGN_ERR`` in both.
   * - A SYSREF edge that loads the LEMC at ``t - 1`` or ``t`` (``realign``)
     - A single pulse with ``REALIGN_EN`` set. A first pulse stops the output
       with ``OFFSET`` parked, and the offset is then chosen in the window of
       both the old and the new count.
     - No release and no ``ALIGN_ERR`` at ``t``, and ``REALIGNED``. The next
       release comes at the first point of the new count at which every lane
       has set ``PHASE_VALID`` again, predicted from the phases moved by the
       load.
   * - A write that disables lane 3 at ``t - 1`` or ``t`` (``realign``, E = 4)
     - An aimed request, with the offset chosen in the window so that ``t``
       falls on the access edge of the request.
     - At ``t - 1`` no release. At ``t`` a release of all four lanes that
       stops at ``t + 1``. In both cases the release of lanes 0 to 2 at
       ``t + 16E``, and no ``ALIGN_ERR``.

At E = 1 a register read takes longer than the 16 cycles between two release
points, so the first report at ``O``, whose outcome is only ``ALIGN_ERR``,
is run at E = 8 alone.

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
- From a release on, ``dac_valid`` must be high in every cycle until a stop
  that the test has a cause for, so a single cycle without it fails the run
  however the output resumes. A cause counts only when the test created it
  after the release that the fall ends. After a realignment at edge ``t``,
  ``dac_valid`` must be high in the cycle before edge ``t + 6`` and low after
  it. Where the test predicts that a release stops at once, the fall must
  come exactly 6 edges after the predicted stop.
- A crossbar commit written while the output runs must take effect at the
  first word released at an edge where the LEMC takes ``OFFSET`` after the
  write, on every output slot at once. The words count in extended
  multiblocks of the E of their release, also the last ones after a write of
  E has stopped the output. A commit while the output is stopped takes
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
       every correctable burst. Ten parity errors on each lane whose
       syndrome is that of a burst reaching 1 to 9 bits before ``c[0]``,
       four of them by only 1 or 2 bits with B(x) of degree 2, 3, 6 and 7.
       Then 128 multiblocks in a row with random errors on every lane: a
       burst of 1 to 9 bits in five of eight, an uncorrectable error in one.
       Then lanes with skews of 0 to 7 cycles, one corrected multiblock at a
       time, and an aimed read or write of its ``FEC_COUNT`` at 16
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
       most. Then, after a core reset each, the late lane's first report 2,
       1 and (at E = 8) 0 cycles before the offset.
     - Phases equal after each core reset. Offset outside: no release,
       ``ALIGN_ERR`` set and set again, ``RUNNING`` low, then release when
       the offset moves in. Both edges of one window start from the same
       extended multiblock (latencies ``gap - 1`` apart). Exact FEC counts.
       First reports as in Events at a release point.
     - DR-2, R2-2
   * - ``core_reset``
     - Core reset alone in mid-traffic with one SYSREF pulse, then with
       SYSREF held high across the end of the reset, then with periodic
       SYSREF. A write in the first ``reg_clk`` cycle after each reset. Then
       a core reset from E = 2, after which the lanes are enabled at the
       reset value E = 1 with no write of ``LINK``.
     - Equal transmitter-to-bus latency before and after. ``LEMC_ALIGNED``
       stays low while SYSREF stays high after the reset. Every lane locks
       and releases at E = 1, so each lane's copy of E takes its reset
       value.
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
     - Core reset alone at the minimum length and at 110 ns, asserted before
       each ``core_clk`` edge of a write and of a read, from the edge before
       the request rises to the one after the acknowledge falls (32 edges at
       6.667 ns), and a read in the first cycle after it. Then both resets
       together at the minimum length from random points in traffic, with
       reads on the port.
     - Every cut transfer is acknowledged. One acknowledged before the fall
       is undone by the reset. One acknowledged at the first three
       ``reg_clk`` edges after the fall returns the value from before the
       reset, or is a write that is undone or performed again. Any later
       acknowledge comes after the reset ends, with a cut write performed on
       the reset state and a cut read returning the value after the reset.
       Equal latency after both resets.
     - DR-5
   * - ``realign``
     - With ``REALIGN_EN`` set, SYSREF moved by 5 cycles and back, then
       single SYSREF edges that load the LEMC at the edge before a release
       point and at the point. With it clear, moved by 3 cycles and back.
       Then E written from 2 to 4 at a random time with SYSREF off, twice.
       Then E written from 4 to 2 with ``REALIGN_EN`` clear and one
       disagreeing SYSREF edge accepted at the write's edge ``w``, at
       ``w + 1`` and at ``w + 2``. Then, at E = 4, lane 3 disabled by a write
       at the edge before a release point and at the point.
     - Stop at the predicted edge, ``REALIGNED``, new release, latency moved by
       5 and back. ``SYSREF_MISMATCH`` without a stop. After a change of E,
       ``LEMC_ALIGNED`` low and no release until SYSREF, and equal latency
       for both write times. Edge at ``w``: ``SYSREF_MISMATCH`` and
       ``LEMC_ALIGNED`` low. At ``w + 1``: no event and ``LEMC_ALIGNED`` low.
       At ``w + 2``: ``LEMC_ALIGNED`` high. The run fails if no edge met
       ``w + 1``. Loads and writes at release points as in Events at a
       release point. Every lane locks and releases after each change of E,
       so each lane's copy of E follows the writes.
     - DR-6, R2-1
   * - ``remap``
     - New map in the shadow registers, commit just after an output boundary,
       one more shadow write before the copy edge (Commit while running). The
       reset map committed again while running, with a read of ``COMMIT``
       right after the commit. Commit while stopped. Commit pending when the
       output stops. Then, with the offset chosen so that a
       copy edge falls on an aimed access, a commit written at the copy
       edge of an earlier one, and a select written at a copy edge. Then,
       with a commit pending, ten aimed writes of E from 4, five to a lower
       and five to a higher E, each 0 to 4 edges after a boundary.
     - Map unchanged before the boundary, all 32 slots change on one word at
       the boundary, ``COMMIT`` reads 1 until then and 0 after, and 1 on the
       read right after each commit while running. Commits while
       stopped read 0 at once and hold at the next release. The commit at
       the copy edge: first copy at that edge, ``COMMIT`` still 1, second
       copy one extended multiblock later. The select written at the copy
       edge is not in that copy, reads back, and is copied by the next
       commit. After each write of E, the new map from the boundary's first
       word on, the fall of ``dac_valid`` 7 edges after the write, and
       ``COMMIT`` at 0 (Commit at a write of E).
     - DR-4, R2-5
   * - ``lanes``
     - Lanes 2 and 3 with swapped pins and ``POLARITY`` set. Lane 3 disabled,
       then enabled while the others run. Lane 1 disabled and enabled again.
       ``SD_RESET`` on lane 0. ``sd_ready`` low on lane 2 for a while, back
       28 edges before the access of an aligned ``STATUS`` read. Then
       ``sd_ready`` of every lane high at 31 edges out of every 33, with an
       aligned ``STATUS`` read at each of the 33 edges of the pattern. Then
       ``sd_ready`` of lane 2 low so that ``EMB_LOCK`` falls at the edge
       before a release point and at the point.
       ``SD_RESET`` and ``POLARITY`` on every lane, and every lane disabled
       with its polarity request high. Then every lane carries lane 0's
       stream, ``sd_ready`` is held high through the lane resets, and all
       lanes are enabled four times, three of them with both headers broken
       in the word sampled one edge before, at and after the end of the
       lane reset (found from the first enable). Then two more enables, at
       bit offsets 1 and 67, with the sync-header stream forced so that the
       pilot of a known multiblock P is the first, ``h[0]`` to ``h[4]`` of
       P + 1 read ``0 0 0 0 1``, and the parity bits are 1 up to P + 5.
     - Disabled lane's slots zero, ``sd_reset`` high, no lock bits and no
       valid phase. A stop and a new release at each change, no old samples,
       ``LOCK_LOSS`` for the lane that lost lock, lane held out of lock while
       ``sd_ready`` is low, equal latency. ``sd_reset`` and ``sd_polarity`` of
       every lane. Lanes with the same input show the same lock bits in
       every ``STATUS`` read and the same decision phase, and after the forced
       parity errors the same ``FEC_COUNT`` and FEC event bits. No header
       lock on lane 2 28 edges after ``sd_ready`` rises, and none on any lane
       while ``sd_ready`` is high for 31 edges at a time. Lock losses at
       release points as in Events at a release point.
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
       third. Twice, EoEMB left out until every lane holds multiblock lock,
       then sent again, and an extra EoEMB in every other extended
       multiblock from the first, and then from the second, after lock. Then
       E = 1 with EoEMB left out of every third multiblock, and then sent in
       every one.
     - Locks kept and release aligned after single errors. Loss of lock,
       ``LOCK_LOSS`` on every lane that lost it, new release with equal
       latency after repeated ones. No extended-multiblock lock within two
       extended multiblocks of a loss by EoEMB errors. No header lock, no
       multiblock lock and no extended-multiblock lock under the four
       patterns that forbid them, and lock under the others.
       Extended-multiblock lock one extended multiblock after the two whole
       ones that follow the first EoEMB seen, held through the extra EoEMB
       soon after lock, with no event and an equal latency.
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
     - the bus width (512 bits, 256 on the derivative) for every cycle with
       ``dac_valid`` high over the time from the first to the last such cycle
       of the traffic phase, in Gb/s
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
    build/bench/obj/jrx_top_tb +test=workload +period_ns=6.667

Building takes about 12 s on four threads, against about 6 s for the design
with a bench that only toggles its inputs. Under the sign-off bench check the
twelve runs take about 3.1 s of processor time together (run mutant-draws-1), against its 40 s. A random
start state is selected at run time with ``+verilator+rand+reset+2
+verilator+seed+N``, or all ones with ``+verilator+rand+reset+1``.

The make targets in ``tb/bench.mk`` run outside CI. All but ``bench-133``,
``survivor-phases`` and the derivative's sign-off targets use the four-state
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
   * - ``bench-133``
     - the sign-off's design, bench and coverage checks of both levels again
       with ``core_clk`` at 7.5 ns, from copies of the design files given to
       the sign-off with ``-D design``. Part of ``make signoff``.
   * - ``bench-phases``
     - the twelve runs at 6.667 and 7.5 ns, each with ``reg_clk`` as in the
       sign-off, at ``+reg_phase=0`` to ``7`` and at ``+reg_ppm=500`` and
       ``-500`` (264 runs). ``scripts/aimed_phases.tcl`` then counts, for
       each aimed case, the requests and the distinct phases and eighths of
       a core period at which they were sampled. It fails when a run fails,
       a case is aimed in no run at a period, a line does not parse, or a
       ppm run walks less than one core period. Part of ``make signoff``.
   * - ``bench-aim-selftest``
     - ``fec``, ``realign``, ``remap`` and ``lanes`` at both periods with
       ``+aim_slip=1``, which raises every aimed request one ``reg_clk``
       cycle later than planned. Each run must fail, on the bench's own
       check of where the request was sampled. Part of ``make signoff``.
   * - ``survivor-phases``
     - every survivor of the default mutant draws (from ``make
       ci-function``) and of ``make mutant-draws`` through the runs and
       clockings of ``bench-phases``, in the mutants check's own build with
       the mutant switched on and from all ones, as that check runs. The
       design must pass every run first.
   * - ``l2-bench-133``
     - the design, bench and coverage checks of ``jrx_top_l2`` at 7.5 ns, and
       the throughput of ``workload`` held to the locked minimum of
       ``signoff/jrx_top_l2.limits.toml`` (34.13 Gb/s), which the sign-off
       goal does not judge at that period.
   * - ``l2-bench-phases``
     - ``bench-phases`` on ``designs/jrx_top_l2.json``, with the bench's
       define taken from it.
   * - ``l2-function``, ``l2-mutant-draws``, ``l2-survivor-phases``
     - the derivative's design, bench, coverage and mutants checks, its
       mutant draws 2 and 3, and every survivor of those through the runs and
       clockings of ``bench-phases``.
   * - ``reg-port-bench``, ``reg-port-bench-selftest``
     - the register port's own testbench in ten runs on the RTL, each with
       cut transfers and with the core reset skewed between ``u_req_sync``
       and the rest of the core side, or between the register model and the
       port, and the same runs on a copy of the RTL for each case in
       ``tests/cases/reg_port/``. Every run must fail on
       ``async_core_ready.patch`` with the bench's sampling check and on
       ``reset_skew_access.patch`` and ``ack_at_access.patch`` with the
       check of a read acknowledged just after the fall (Register port
       bench).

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
  ``reg_clk`` edge on which ``reg_ack`` rises. For the window of *Zarasai-JRX
  interface* (Core reset alone), the ``reg_clk`` edges are counted from the
  first one after ``core_rst_n`` falls, and the edge on which ``reg_ack``
  rises is the one that counts.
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
- A lane whose first EoEMB seen ends extended multiblock k locks at the end
  of k + 2, after the two whole extended multiblocks that the contract asks
  for, and an extra EoEMB in every other extended multiblock from k + 3 or
  k + 4 on never puts two wrong ones in a row, so the lock must hold.
- Every lane follows the same rules, so lanes that one write enables and that
  receive the same line words and ``sd_ready`` report the same lock bits in
  every ``STATUS`` read and the same decision phase, whatever a lane saw
  before it was disabled.
- The register port takes a request at the ``reg_clk`` edge that samples
  ``reg_req`` high, and performs the access a fixed number of edges after
  the last ``core_clk`` edge before that one, whatever the address, the
  direction and the phase of the two clocks, as long as the port is idle.
  The testbench uses this only to aim an access at an edge, and aims only
  with a ``reg_clk`` edge that lies 5% of a core period or more from every
  ``core_clk`` edge, so that the first core edge after it is never in doubt.
  The number of edges itself comes from an outcome that the interface times:
  the stop at ``w + 1`` after a write that changes ``LANE_EN`` or E at
  ``w``.
- A read of ``FEC_COUNT`` performed at the edge of a count returns the count
  from before it, and a write there clears both counts and loses that
  increment. The edge of a count cannot be seen, so the testbench moves it
  against a fixed access edge by the lane's skew and requires the reads to
  change one skew before the writes, which is what the two rules give
  together.
- A lane needs 64 valid headers, which take 32 cycles, before it reaches
  header lock. So a ``STATUS`` read performed within 32 edges of the first
  edge that samples ``sd_ready`` high shows no ``HEADER_LOCK`` for the lane,
  even when the lane has kept its block position while ``sd_ready`` was low.
- A lane that loses extended-multiblock lock at edge ``u`` needs EoEMB once
  more and then two whole extended multiblocks to lock again. So a ``STATUS``
  read performed before edge ``u + 32E`` shows no ``EMB_LOCK`` for it. The
  testbench takes ``u`` from the stop at ``u + 1``.
- ``EMB_LOCK`` of a lane falls a fixed number of edges after its ``sd_ready``
  is first sampled low. The interface gives no number, so the ``lanes`` run
  measures it from the stop that such a loss causes at ``u + 1`` and uses it
  only to aim a loss at an edge.
- A lane's reports follow its own data, so a LEMC load moves their phases and
  not their edges. After a load at edge ``a`` the testbench expects lane
  ``l``'s next report where the new count holds its old phase less the old
  count's value at ``a``, and a report in the cycle that ends at ``a`` to be
  lost.
- A release issued at the edge of a write that disables a lane carries one
  word, in which the disabled lane's slots may be zero or its samples, as for
  the words on their way out after a disable.
- The largest skew is the one that *Zarasai-JRX specification* (Buffer budget
  and lane skew) derives, a spread of decision phases of 16E - 2 cycles. The
  testbench reaches it by changing the late lane's skew after it has measured
  the phases.

Status
------

On the RTL as it stands, with the window check registered in the check cycle
and a copy of E for each lane, all twelve runs pass from a zero start in
Verilator. They also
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

The sign-off gate-level check passes all twelve runs on the
synthesized and the final netlist of the top, from three random starts and
from all ones, in 54 s.

The faults that a random start showed on earlier RTL (lock bits and FEC
counts on lanes that were never enabled, ``sd_reset`` low on a disabled lane,
and ``dac_data`` not zero while ``dac_valid`` was low for about 90 cycles) are
not seen. The sign-off bench check runs from zeros. Its mutants check also
runs from all ones, and its gate-level check from random states too.

Speed grades
~~~~~~~~~~~~

The RTL has no period in it, and its crossings are specified in edges of
each clock, so one bench serves both grades. The design files give
``core_clk`` 6.667 ns, so the sign-off's bench, coverage, mutants and
gate-level checks run at the 150 MHz grade. ``make bench-133`` runs the
design, bench and coverage checks of both levels again at 7.5 ns, and
``make bench-phases`` runs the twelve runs at both periods across the phase
and frequency of ``reg_clk``. Both are part of ``make signoff``.

Aimed requests
^^^^^^^^^^^^^^

Until release 2.0 the bench aimed a register access at a chosen core edge by
making the request at a core edge that was a multiple of 8, where 7.5 ns and
20 ns repeat their phases. At 6.667 ns that repeat does not exist, and
``realign`` and ``remap`` failed on their own scheduling (runs/grade-150-1.rst).
The bench now records the time of every rising edge of both clocks and plans
each aimed request from them (AIMED REQUESTS in ``tb/jrx_top_tb.sv``):

- It picks the ``reg_clk`` edge P that will sample ``reg_req`` high, and
  raises ``reg_req`` at the falling edge before P, with the port idle. The
  request edge R is the last ``core_clk`` edge before P, and the access
  falls a fixed number of edges after R (Readings of the interface).
- A P that lies within 5% of a core period of a ``core_clk`` edge is never
  used, so the first core edge after P is never in doubt.
- A test that needs an exact position (a ``FEC_COUNT`` access against a
  count, a write of E against a SYSREF edge, ``LANE_EN`` or a commit at a
  release point or copy edge, the 33 ``STATUS`` reads of the ``sd_ready``
  pattern) chooses among the request edges that exist: another multiblock,
  another offset in the window, or the next request edge that meets the
  condition.
- After each aimed request the bench checks, from the recorded edge times,
  that the ``reg_clk`` edge that first sampled ``reg_req`` high is the
  planned P, that the last core edge before it is R and that both core edges
  lie outside the 5% margin. A miss fails the run as ``testbench: aimed
  request``. With ``+aim_slip=1`` every aimed request is raised one
  ``reg_clk`` cycle late, and ``make bench-aim-selftest`` requires ``fec``,
  ``realign``, ``remap`` and ``lanes`` to fail on that check at both
  periods.

The outcome checks of the aimed cases are unchanged, so an access on the
wrong edge also fails on the design's outcome, as before. The delays that
the runs learn are the same at both periods and every phase: an access 3
edges after R for writes of E, ``LANE_EN`` and ``XBAR_COMMIT``, and
``lane0_sd_reset`` falling 6 edges after R. Each clock now runs in half
periods of whole picoseconds, so 6.667 ns is exact. With the rounded
6.668 ns of earlier runs ``workload`` gave 76.785 Gb/s, and it now gives
76.796 Gb/s, 512 bits each 6.667 ns.

Register clock phases
^^^^^^^^^^^^^^^^^^^^^

The register port is asynchronous to the core, so ``bench-phases`` runs
all twelve runs at each period with ``reg_clk`` as in the sign-off, with its
first edge at (K + 0.5)/8 of a core period after a core edge for K = 0 to 7,
and 500 ppm slow and fast. At 500 ppm the phase walks at least 1.6 core
periods in the shortest run. Each aimed request prints its case and the
position of P in its core period, and ``scripts/aimed_phases.tcl`` counts
them. In ``make bench-phases`` on 33a8fc6, all 264 runs passed:

.. list-table::
   :header-rows: 1

   * - Case
     - Aimed requests, 6.667 / 7.5 ns
     - Distinct phases
     - Eighths of the core period
   * - ``fec_count``: ``FEC_COUNT`` read or write against a count
     - 407 / 408
     - 351 / 76
     - 8 / 8
   * - ``link_write``: write of E against a SYSREF edge
     - 44 / 44
     - 39 / 17
     - 8 / 4
   * - ``event_access``: ``EVENT`` read or write against ``SYSREF_SEEN``
     - 44 / 44
     - 43 / 17
     - 8 / 4
   * - ``lane_en_point``: ``LANE_EN`` written at a release point
     - 22 / 22
     - 22 / 18
     - 8 / 8
   * - ``commit_copy``: commit or select written at a copy edge
     - 33 / 33
     - 33 / 19
     - 8 / 8
   * - ``lane_enable``: lane enables, lane resets ended by register
     - 77 / 77
     - 73 / 32
     - 8 / 6
   * - ``status_read``: ``STATUS`` against ``sd_ready``
     - 374 / 374
     - 344 / 75
     - 8 / 8

Every case is reached in all eleven clockings at both periods. At 7.5 ns
``link_write`` and ``event_access`` are hit at 4 of the 8 eighths and
``lane_enable`` at 6, because each test takes the first usable request
edge and 7.5 ns and 20 ns repeat their phases every three ``reg_clk``
cycles, so the stepped start moves all three positions together.

Transfers cut by resets (``core_reset``, ``reg_reset``, ``reset_cut``) are
placed from the rise of ``reg_req`` and need no aim, and run in every
clocking as well.

Power release
~~~~~~~~~~~~~

Release 2.2 changes the RTL for power alone (*Zarasai-JRX specification*,
RTL freeze), and the bench of 2.1 runs on it unchanged. On 2371d6e the
twelve runs pass in the sign-off at 6.667 ns and in ``make bench-133`` at
7.5 ns, and all 264 runs of ``make bench-phases`` pass, with a release
latency of 6 on every lane, a spread of 0 and 76.796 Gb/s at 6.667 ns.

``make formal-power`` (``formal/power.mk``) proves each changed unit equal to
its release 2.1 version (taken from b6c84fd) at all its outputs, on every
step from any start state once a reset has been seen. Each proof has a
self-test on a copy of the working RTL that ``sed`` breaks, which must fail.
``make signoff`` runs it. The times are from a run on b2deee2 beside other
jobs.

.. list-table::
   :header-rows: 1

   * - Proof
     - Units
     - Self-test
     - Time
   * - ``table``
     - ``jrx_correction_table``
     - the mask loaded without ``mask_live``
     - 8 s, self-test 6 s
   * - ``read_path``
     - ``jrx_read_control``, the four ``jrx_sram_2p_256x32``, ``jrx_descrambler``,
       wired as in each release's lane
     - the read enable without ``previous_hit``
     - 16 s, self-test 4 s
   * - ``crossbar``
     - the four ``jrx_bus_station`` and ``jrx_xbar`` at 32 slots, with the
       crossbar's clock gates and ``scan_en`` free
     - the converter gate's enable without ``dac_live``
     - 367 s, self-test 163 s
   * - ``crossbar_pairs``
     - the same at 16 slots
     - the copy gate opened by reset alone
     - 195 s, self-test 152 s

The proofs rest on these models and assumptions, each a limit of what they
show:

- The table and the read path run with one clock, and their asynchronous
  resets act in the cycle in which ``rst_n`` is low, so recovery and removal
  are not modelled. The crossbar runs with its clock as a free input, so
  the gate latches see the same steps as the registers.
- The SRAM is a stub whose read port loads one word that the proof cuts free
  for each macro. The harness assumes that word holds while the read
  address stays the same and neither this edge nor the last writes it,
  which is what a memory does. Port A, ``DLY`` and BIST are not modelled, and
  the stub asserts that port B never writes and BIST stays off.
- The gate cell ``sg13g2_slgcp_1`` is the project's own model, a latch open
  while the clock is low and an AND, without delays, so enable setup and
  glitches are left to timing.
- ``scan_en`` free covers shift mode only as far as the RTL goes: it opens
  every gate with the functional data, and the chains are not in the RTL.
- ``jrx_lane.sv`` and ``jrx_top.sv`` change only connections (the read
  enable to the four SRAMs, ``scan_en`` and the stations' live flags to the
  crossbar). The read-path
  harness rebuilds the lane's wiring instead of instantiating the lane, so
  those connections are held by the testbench and by the equivalence of each
  netlist to its RTL, not by these proofs, and the crossbar harness holds
  its own four stations, wired as in the top.

Mutants
~~~~~~~

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic, and asks for 26 and 14 of them caught. Sign-off judges its
default draw. ``make mutant-draws`` (``tb/bench.mk``) runs draws 2 and 3
(``--seed 2`` and ``--seed 3``) at both levels outside CI and fails when a
draw is under either bar. Release 2.2's column comes from the sign-off's
mutants check and ``make mutant-draws`` on 2371d6e, the power release's RTL,
with the locked bench of 2.1. A draw is made over the RTL, so where the RTL
gained lines the same change can carry another number (top draw 2's 15,
21 and 95 are 16, 22 and 96 in 2.2, and lane draw 2's 7 is 8). Release 2.1
runs the bench at 6.667 ns, and the
table gives the draws on 33a8fc6 with it beside those of 2.0, which ran the
same RTL with the bench at 7.5 ns (the default draw and draw 3 from the run
record *mutant-draws-2* on 066cb96, draw 2 from *mutant-draws-1* on
605370d). ``make survivor-phases`` then runs every survivor through the
twelve runs at both periods in every ``reg_clk`` clocking of
``bench-phases``.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - 2.0, all / control
     - 2.1, all / control
     - Survivors in 2.1
     - 2.2, all / control
     - Survivors in 2.2
   * - ``jrx_top``, default
     - 28 / 20
     - 28 / 20
     - 12, 23
     - 27 / 19
     - 12, 16, 23, 95
   * - ``jrx_top``, draw 2
     - 28 / 19
     - 28 / 19
     - 15, 21, 95
     - 28 / 19
     - 16, 22, 96
   * - ``jrx_top``, draw 3
     - 25 / 19, under the bar of 26
     - 25 / 19, under the bar of 26
     - 10, 17, 18, 22, 25, 104
     - 24 / 19, under the bar of 26
     - 10, 17, 18, 22, 23, 25, 104
   * - ``jrx_lane``, default
     - 30 / 20
     - 30 / 20
     -
     - 30 / 18
     - 99, 107
   * - ``jrx_lane``, draw 2
     - 29 / 19
     - 29 / 19
     - 7, 90
     - 28 / 19
     - 0, 8, 90
   * - ``jrx_lane``, draw 3
     - 25 / 17, under the bar of 26
     - 25 / 17, under the bar of 26
     - 0, 2, 10, 11, 26, 98, 99, 100
     - 25 / 17, under the bar of 26
     - 0, 2, 10, 11, 26, 98, 99, 100

With the bench at 6.667 ns as it stood after the change of its aimed
requests, the top's draw 2 lost two mutants that 2.0 caught, 9 (lane 0's
``wrong`` set on entering extended-multiblock lock) and 105 (lane 1 looking
for the pilot in stale bits after it moves its block phase), and fell to 27
and 18. Neither escape was a matter of where a read fell:

- 9 makes the first extended multiblock after lock count as wrong, so a
  wrong EoEMB in the second one loses lock, where the contract keeps it. At
  7.5 ns the switch of ``emb_error`` from an extra EoEMB in every other
  extended multiblock to one in every third happened to leave that pattern
  behind, and at 6.667 ns it did not. ``emb_error`` now has a step that puts
  the extra EoEMB in every other extended multiblock from the first and from
  the second after lock.
- ``enable_at_pilot`` forced its first pilot and only then looked for a
  request edge, which at 6.667 ns with the sign-off's ``reg_clk`` came about
  9 us later, after the pilot. The pilot is now placed from the chosen
  request edge, and the run fails if the lanes are enabled less than 8
  multiblocks before it.

Both are now caught in every clocking at both periods. No other survivor of
these draws is caught by any of the 264 runs of ``survivor-phases``, so the
rows of ``signoff/pending`` stay with the reasons below.

The draw did not move with ``SYSREF_SEEN``. Each survivor of the default
draw and of draw 3 is caught by a test, proved equal to the design at every
port in both modes, or left open with its reason:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Survivor
     - Change
     - Outcome
   * - top default 12
     - lane 3's FEC restart flag stuck at 1
     - proved equal in functional mode (Survivors proved equal), open in
       shift mode
   * - top default 23
     - lane 2's clock enabled while the lane is disabled
     - open, no port effect argued (Survivors without a port effect)
   * - top draw 3 10
     - lane 3's ``wr_valid`` without reset
     - open, no port effect argued
   * - top draw 3 17, 18
     - request synchronizer and register-reset synchronizer stages without
       reset
     - open, port effect within the interface's register-port timing
   * - top draw 3 22
     - lane clocks stopped during core reset
     - open, no port effect argued
   * - top draw 3 25
     - lane 2's ``stage1_clean`` inverted
     - proved equal in both modes
   * - top draw 3 104 (control)
     - bit 15 of lane 3's uncorrectable count lost at the increment
     - caught by ``bench-saturation``
   * - lane draw 3 0
     - the correction table cleared whenever the writer is in a slot
     - proved equal in functional mode, open in shift mode
   * - lane draw 3 2
     - count of valid header pairs 2 after a slip
     - open, port effect that the interface allows
   * - lane draw 3 10
     - the multiblock before multiblock lock decoded
     - open, port effect that the interface leaves open
   * - lane draw 3 11
     - bit 0 of the decided slot lost in the priming read
     - open, no port effect argued
   * - lane draw 3 26
     - missing-pilot count changed in VERIFY
     - proved equal in both modes
   * - lane draw 3 98 (control)
     - ``wrong`` kept on entering lock
     - proved equal in both modes
   * - lane draw 3 99 (control)
     - FEC restart at words 1 to 15
     - open, its FEC harness passes but the lane guarantee that it needs
       (``lane_mask`` task ``pair``) ran out of 90 minutes
   * - lane draw 3 100 (control)
     - ``stage1_failed`` inverted
     - proved equal in both modes
   * - top default 16 (2.2)
     - lane 3's write-hit compare with ``wr_word[0]`` stuck at 1
     - proved equal to 2.1 at the read path's outputs
       (``make formal-power-mutants``)
   * - top default 95 (2.2, control)
     - the mask loaded on every edge
     - proved equal to 2.1 at the correction table's outputs
   * - lane default 99 (2.2, control)
     - the SRAM read enabled on every edge
     - proved equal to 2.1 at the read path's outputs
   * - lane default 107 (2.2, control)
     - ``previous_hit`` inverted
     - open: differs at the read path's output (``make
       formal-power-mutants-differ``), below
   * - lane draw 2 0 (2.2)
     - bit 2 of ``previous_address`` stuck at 1
     - open: differs at the read path's output, below
   * - top draw 3 23 (2.2)
     - station 0's live flag stuck at 0
     - open: port effect that no run reaches, below

Release 2.2's new logic left six survivors. Three restore 2.1's behaviour
or add reads, and are proved equal to 2.1. The other three are misses of the
locked bench, which ``make survivor-phases`` does not catch in any clocking:

- Lane 107 skips the read on the edge after a write to the read address. The
  proof's counterexample writes the priming entry, word 15 of the slot before
  the start, on the edge before the release edge, so the first released word
  is descrambled against the read that met the write. A second case, a
  release on the first edge after reset, cannot occur, since the top
  releases no lane within two cycles of its reset ending (release reset
  proof). Whether the lane's write order allows the first case is argued
  only: the start's own slot is written after that entry, and a start is
  released only once its decision is made, about 60 cycles later.
- Lane draw 2's 0 compares the read address with a previous address whose
  bit 2 reads 1. A release that stops after reading word 11 of the slot
  before the next start, and starts again before that slot's word 15 is
  written or the start moves, skips the priming read of word 15. No run
  stops a release there and restarts it within the same extended
  multiblock.
- Top draw 3's 23 keeps station 0's live flag at 0, so the converter
  register holds while lane 0 alone carries a non-zero word. Every run of
  the bench sends data on all enabled lanes at once, and none releases
  lane 0 alone with the others stopped.

Draw 3 stays under the all-modules bar at both levels, and no new test moves
it. Of the open survivors, top 17 and 18 and lane 2 and 10 have port effects
that *Zarasai-JRX interface* allows or leaves open, so no test from it can
catch them. Top 23, 10 and 22 and lane 11 change no port in functional mode
by the arguments below, which no proof yet covers. Top 12 and lane 0 are
proved in functional mode and stay open in shift mode. Lane 99 has its FEC
harness proved, but not the lane guarantee that the harness assumes.

The default draw's survivor 108 (``sd_ready_q`` of lane 0 without reset) is
caught by the lane comparison of ``lanes``: with ``sd_ready`` high through the
lane reset and both headers broken in the word sampled at the end of the
reset, lane 0 judges that word, slips and locks later than the other lanes.
The lane's survivor 23 (a case match of ``good`` in extended-multiblock lock)
lets a lane lock one extended multiblock early when the first EoEMB that it
sees falls on the last multiblock of its own count, as it always does at
E = 1, and is caught by the pattern at E = 1 in ``emb_error``. The per-lane
SerDes controls of ``lanes`` catch the top's draw 2 survivors 31 and 100 and
draw 3's 27. At the lane, the parity errors that reach 1 or 2 bits before
``c[0]`` in ``fec`` catch draw 3's 27 (bit 1 of the burst degree stuck at 0),
the ``STATUS`` read 28 edges after ``sd_ready`` rises in ``lanes`` catches draw
2's 97 (header lock counted from 16 pairs after ``sd_ready`` returns), and the
``STATUS`` read after a loss of extended-multiblock lock in ``emb_error``
catches draw 3's 104 (the lane verifies again instead of hunting after the
loss).

The draw 3 survivor 21 of earlier runs of the top (``wr_valid`` of lane 3
stuck at 1 at the write enable of one SRAM) is now set aside by the check as a
change of a RAM's pins while idle, and another mutant is drawn in its place.

Survivors caught by the ``lanes`` run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three survivors of draws 2 and 3 had a port effect that no run reached. The
``lanes`` run now has a step for each.

- Lane 98 of draw 2 inverts bit 2 of the incremented count of valid header
  pairs (``good_pairs`` in ``jrx_header_lock``), so that header lock comes
  after 56 valid headers instead of 64. Headers that arrive while
  ``sd_ready`` is low are not received, which is the reading behind the read
  28 edges after ``sd_ready`` rises, so a lane whose ``sd_ready`` is sampled
  high at 31 edges out of every 33 receives at most 62 headers in a row and
  never reaches header lock. With the fault every lane shows ``HEADER_LOCK``
  for one cycle in each window. Aimed ``STATUS`` reads meet each of the 33
  edges of the pattern once, and one of them sees it.
- Top 105 of draw 2 leaves out the hold after lane 1 moves its block phase
  (``hold`` in ``jrx_mb_align`` loads 0 instead of 4), so the lane looks for
  the pilot in stale stream bits for four cycles. The transmitter can now
  force sync-header stream bits in valid headers. With every lane carrying
  lane 0's stream, the pilot of an even multiblock P is made the first pilot
  pattern, ``h[0]`` to ``h[4]`` of P + 1 read ``0 0 0 0 1``, and E = 2 puts
  EoEMB in P + 5. Bit offsets 1 and 67 give the two block phases. At the one
  where the pilot ends in the first block of a word, the faulty lane takes the
  pattern of P + 1 as a candidate, loses a multiblock, misses the EoEMB of
  P + 5, and shows ``MB_LOCK`` and then ``EMB_LOCK`` later than the other
  lanes in the ``STATUS`` reads of the lane comparison.
- Top 94 of draw 3 holds ``run`` of lane 3's syndrome unit at 1, so that the
  lane also decodes the multiblock whose pilot completed multiblock lock,
  which it received while it verified the pilot. The same two enables force
  the parity bits of P - 1 to P + 4 to 1, so the first multiblocks that the
  lanes decode carry errors. Every lane follows the same rules, so lanes with
  the same input must report the same ``FEC_COUNT`` and the same
  ``CORRECTED`` and ``UNCORRECTABLE`` event bits, and the faulty lane counts
  one more than the others. The design counts one uncorrectable multiblock
  on every lane at bit offset 1 and none at 67.

Each fault was made in a copy of the RTL kept outside the repository (lane 98
in every lane, 105 in lane 1 alone and 94 in lane 3 alone). Each failed the
``lanes`` run from zeros, from all ones and from three random starts in
Verilator: 98 at the ninth read of the windows (``STATUS`` 000000f1), 105 in
the lane comparison at bit offset 67 (``STATUS`` 00000df1), and 94 in the count
comparison at both offsets (``FEC_COUNT 3`` 00020000 against 00010000, and
00010000 against 00000000). The transmitter's refusal to force bits of a multiblock
already begun, and the check that P is placed for E = 2, failed when the
forced range was moved onto the current multiblock and the expected E
changed. The unchanged design passes all twelve runs from zeros, all ones and
three random starts, and ``lanes`` in the four-state simulator.

The new steps lengthen ``lanes`` from 54 us to 77 us of simulated time, and
the twelve runs together from 748 us to 771 us. In the sign-off bench check
of this change the twelve runs took 3.1 s of CPU time together, ``lanes``
0.25 s of it, against the check's 40 s.

Survivors that no sign-off run can catch
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- Top 95 of draw 2 (lane 1's corrected count not held at 0xFFFF) and top 104
  of draw 3 (bit 15 of lane 3's uncorrectable count lost at the increment)
  act only at counts of 0x8000 and more. A run that reached 0x8000 would
  send 32,768 multiblocks, about 524,000 cycles and 21 s in Verilator, more
  than half of the bench's 40 s budget on its own. ``bench-saturation``
  reaches both. With each fault made in a copy of ``jrx_regs.sv``, its run
  failed in Verilator: 95 with ``FEC_COUNT 1`` reading 00000002 past
  saturation, 104 with ``FEC_COUNT 3`` reading 7ffe0000 one below it. On
  066cb96 the run ``saturation`` also failed on mutant 104 itself, in the
  sign-off's own build of draw 3 (``+signoff_mutant=104``), with the same
  read, and passed without it.
- Top 17 and 18 of draw 3, and 15 and 21 of draw 2, move the register port's
  timing within the limits of *Zarasai-JRX interface* (Register port, Resets),
  which a test from the interface cannot tell apart from the design.

  - 17 leaves out the reset of the first stage of the request synchronizer
    (``u_req_sync.stage1`` in ``jrx_reg_port``). During a core reset the
    stage keeps following ``req_level``, so a transfer that the reset cut
    is performed one ``core_clk`` edge earlier once the synchronized reset
    is released, still after the reset ends, and acknowledged up to one
    ``reg_clk`` cycle earlier. The interface has a cut transfer performed
    after the reset ends and names no edge.
  - 18 and 21 are one mutant, the second stage of the register-reset
    synchronizer without reset (``u_reg_reset.stage2``). The synchronized
    register reset then asserts at the first ``reg_clk`` edge after
    ``reg_rst_n`` falls instead of at once, so ``reg_ack`` and ``reg_rdata``
    clear at that edge. The port's outputs change only on ``reg_clk`` edges,
    and the register side is idle from that edge on in both designs. At the
    edge itself the side may take one more step that the reset then undoes
    within the same edge, which no ``reg_clk`` edge samples.
  - 15 leaves out the reset of the first stage of the acknowledge
    synchronizer (``u_ack_sync.stage1``). During a register reset the stage
    follows ``ack_level``, which the core side has lowered long before the
    reset ends, so the register side sees the core side idle one ``reg_clk``
    edge earlier and accepts its first request up to one cycle earlier,
    within the 6 ``reg_clk`` plus 4 ``core_clk`` cycles of the interface.
- Lane 2 of draw 3 loads the count of valid header pairs with 2 instead of 0
  after a slip (``good_pairs`` in ``jrx_header_lock``). The design judges
  headers at its new position from the third word after the one whose
  invalid header caused the slip, and locks after 64 of them, 68 headers
  after that word. The fault locks after 60, which is 64 headers after that
  word. The interface gives neither the direction of a slip nor the word
  from which it takes effect, so at the ports the fault looks like a lane
  whose slip takes effect at once, and no test from the interface can tell
  the two apart. Short ``sd_ready`` windows, which catch lane 98 of draw 2,
  do not help here, because a fall of ``sd_ready`` clears the count in both
  designs.
- Lane 10 of draw 3 has the same effect as top 94 (``parity_run`` of the
  syndrome unit set at the first word 0), in all four lanes, so the lane
  comparison cannot see it. It would be caught if *Zarasai-JRX interface*
  (FEC counts) stated that a lane decodes only the multiblocks that it
  receives after multiblock lock. The two enables with the first pilot at P
  could then require a count of 1 at one bit offset and 0 at the other,
  where the fault gives 2 and 1. The interface does not state it, and the
  specification has the buffer written every cycle, so the runs do not
  require it.

Survivors proved equal
~~~~~~~~~~~~~~~~~~~~~~

``make formal-mutants`` (``formal/formal.mk``, outside CI) proves survivors
equal to the design at every port, with SymbiYosys and its PDR engine. Each
mutant is a patch in ``tests/cases/mutants``, written from the sign-off's
description of it and applied to a copy of ``rtl/``. Design and mutant start
from zeros, as in the sign-off's own proof. From zeros the reset
synchronizers hold the core and every lane in reset for the first two
cycles, which is the first-cycle reset that the lane and top proofs assume.
Shift mode is ``test_mode`` and ``scan_en`` at 1, where the RTL holds every
reset inactive and opens the lane clock gates.

The proofs are of three kinds.

- Module miters, for lane 26 and lane 98 of draw 3. The module
  (``jrx_mb_align``, ``jrx_emb_lock``) and its mutant take the same inputs,
  reset included, and every output is compared in every cycle. A module that
  equals its mutant under any inputs leaves the lane and the top unchanged
  in both modes, since shift mode only holds the module's reset inactive.
- The burst decoder, for top 25 and lane 100 of draw 3. ``jrx_fec_decoder``
  and its mutant are compared where ``jrx_fec`` reads them: ``result_valid``
  and ``result_slot`` in every cycle, the two flags with ``result_valid``,
  and the burst with a corrected result. ``syndrome_valid`` is taken to be
  never high twice within four cycles, and ``jrx_syndrome_spacing`` proves
  that of the syndrome unit under any inputs. The inputs are otherwise
  free, so this too holds in both modes.
- The FEC datapath and read path, for top 12 of the default draw and lane 0
  and 99 of draw 3. ``jrx_fec`` and ``jrx_descrambler`` and their mutants
  take the same inputs, and the decisions and ``out_data`` are compared in
  every cycle. The harness also proves that the two syndrome units hold the
  same state, which spares the solver the division's XOR network. It
  assumes three facts about the lane, which ``jrx_lane_mask`` proves:

  - the write slot steps by at most one, and only to word 0;
  - a mask that reaches a released word, as itself or through the
    descrambler history, comes from a slot whose word 0 was written since the
    writer last entered it, and for 99 words 0 and 1 (task ``pair``);
  - a released word follows two cycles of such masks.

``jrx_lane_mask`` cuts the lane as the occupancy proof does (Buffer
occupancy), with ``cfg_emb_len`` free, so a change of E is covered. It
assumes the release rule and that no lane is released within two cycles of
its reset ending. The top proof ``jrx_release_guarantee`` now proves that
second fact as well (``jrx_release_reset_proof``), given that a lane in reset
shows no lock and no start, which the lane proof asserts. The lane proof
also takes the occupancy proof's bound and lemmas as assumptions. They are
proved by the occupancy proof's new task ``free``, the same proof with
``cfg_emb_len`` free, so the buffer bound now holds for a change of E as
well. With the lemmas to prove in the same run, the lane proof ran out of
its hour.

The chain holds in functional mode only. In shift mode a disabled lane runs,
because test mode holds its reset inactive and ``scan_en`` opens its clock
gate, and it receives the release level of the enabled lanes without any
check of its own. ``make formal-release-shift`` runs the release guarantee in
shift mode from zeros and finds such a release at step 6, with lane 1
disabled and released with lane 3. Such a lane reads from whatever start it
holds, outside the order of writes and reads that the FEC proofs assume, so
12, 0 and 99 stay survivors in shift mode. The specification states no
function for shift mode beyond the scan outputs, so no test applies there
either.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof (make target ``formal-mutant-NAME`` or ``formal-NAME``)
     - Verdict
     - Time
   * - lane draw 3 26
     - ``lane_draw3_26``, miter of ``jrx_mb_align``
     - PASS
     - under 1 s
   * - lane draw 3 98
     - ``lane_draw3_98``, miter of ``jrx_emb_lock``
     - PASS
     - under 1 s
   * - top draw 3 25
     - ``top_draw3_25``, decoder, and ``syndrome_spacing``
     - PASS, PASS
     - 20 s, under 1 s
   * - lane draw 3 100
     - ``lane_draw3_100``, decoder, and ``syndrome_spacing``
     - PASS, PASS
     - 23 s, under 1 s
   * - top default 12
     - ``top_default_12``, FEC harness, ``lane_mask-free``,
       ``lane_occupancy-free`` and ``release_guarantee-prove``
     - PASS, PASS, PASS, PASS
     - 108 s, 17 min 37 s, 32 min 26 s, 1 s
   * - lane draw 3 0
     - ``lane_draw3_0``, FEC harness, ``lane_mask-free``,
       ``lane_occupancy-free`` and ``release_guarantee-prove``
     - PASS, PASS, PASS, PASS
     - 126 s, 17 min 37 s, 32 min 26 s, 1 s
   * - lane draw 3 99
     - ``lane_draw3_99``, FEC harness, ``lane_mask-pair``,
       ``lane_occupancy-free`` and ``release_guarantee-prove``
     - PASS, TIMEOUT, PASS, PASS
     - 140 s, 90 min, 32 min 26 s, 1 s

Each proof was seen to fail on a change that does reach the ports:

.. list-table::
   :header-rows: 1

   * - Self-test
     - Change
     - Verdict
   * - ``mb_align_differs``
     - bit 0 of the incremented miss count inverted in LOCK (caught by
       ``emb_error``)
     - FAIL
   * - ``emb_lock_differs``
     - ``failed`` never set in LOCK (caught by ``emb_error``)
     - FAIL
   * - ``decoder_differs``
     - bit 1 of the burst degree stuck at 0 (caught by ``fec``)
     - FAIL
   * - ``decoder_unspaced``
     - top 25 without the spacing of ``syndrome_valid``
     - FAIL
   * - ``syndrome_differs``
     - a syndrome unit that pulses at words 12 and 13
     - FAIL
   * - ``table_differs``, ``pair_differs``
     - a correction table that never records a burst, with either
       assumption
     - FAIL
   * - ``lane_mask-self_test``
     - the lane guarantee asked for a streak of 16 written slots at E = 1,
       which a release soon after lock does not have
     - FAIL
   * - ``release_guarantee-reset_self_test``
     - a lane released only 64 cycles after its reset ends
     - FAIL, step 10 of a bounded search

Survivors without a port effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These survivors change no port under any input sequence in functional mode
(``scan_en`` and ``test_mode`` at 0), by the arguments below, so no test can
catch them. The arguments follow the RTL and no proof covers them yet. Top 23,
22 and 10 rest on the lane forgetting, over the two edges of reset before
it is released, every register value and SRAM entry from before the reset. A
proof has to compare two whole lanes from different states through the
gearbox, the locks and the FEC stages, which the cut lane model of
``jrx_lane_mask`` leaves out. ``make formal-lane-flush`` is that proof for
top 22, where the SRAM entries are the same in both designs. It compares two
uncut lanes from independent states after two edges of reset, and ran out
of its hour without a verdict. Its self-test, with the SRAMs free to differ,
had no verdict after 15 minutes either. Top 23 and 10 would also need the SRAM
entries written before the reset, which differ. Lane 11
rests on the top's window and the lane's periodic reports together. The
arguments for 12, 0, 99, 25, 100, 26 and 98, which stood here before, are
replaced by their proofs. Two bounds from *Zarasai-JRX specification*
(Buffer budget and lane skew) recur below:

- While the output runs, every entry that a lane reads, and the entry before
  its start that it reads last while armed, was written at most D + 16E + 1
  cycles earlier, 173 at E = 8 with the decision delay D of at most 44. The
  reader therefore never reads from the slot whose word 0 the writer is
  writing, since those entries are 241 cycles old or more.
- A lane's first decided start follows at least 2E + 1 multiblocks of
  writing after it is aligned, so every entry that an output reads, the
  primed one included, was written since the lane was last aligned.

Survivor 23 of the default draw holds lane 2's clock enable at 1
(``~core_rst_sync_n`` stuck at 1 in ``lane_en | {4{~core_rst_sync_n}}``),
so lane 2's clock also runs while the lane is disabled. The two designs
differ only in clock edges at which lane 2 is held in reset, and in one edge
when it is disabled.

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
   since (the second bound above).

So from the end of each lane reset the two designs hold equal values in every
register that can reach a port.

Top 22 of draw 3 is the same term stuck the other way (``core_rst_sync_n``
stuck at 1 inside ``~core_rst_sync_n``), so ``lane_clock_en`` follows
``lane_en`` alone and the lanes see no clock edge during a core reset.

1. While ``core_rst_sync_n`` is low, ``lane_en`` in ``jrx_regs`` and
   ``lane_rst_n`` in ``jrx_lane_reset`` are held at 0 asynchronously, so
   every lane is held in reset. Once it is high, ``lane_clock_en`` is
   ``lane_en`` in both designs.
2. The designs therefore differ only in clock edges at which every lane is
   held in reset, and steps 1 to 4 of survivor 23 apply unchanged.
3. No SRAM entry differs: ``wr_valid`` is reset asynchronously when the core
   reset asserts, so in the design the edges during the reset write nothing,
   and in the fault there are none.

Top 10 of draw 3 leaves ``wr_valid`` of lane 3's write control without reset.

1. ``wr_valid`` loads ``aligned`` at every edge of the lane clock, and
   ``aligned`` is 0 at every edge in reset, because ``header_locked`` and
   the state of ``jrx_mb_align`` are reset. So the designs differ only from
   the assertion of the lane's reset to its first clock edge in reset, where
   the fault can still hold 1.
2. At that edge, which comes at once under a core reset and at the next
   enable after a disable, ``wr_valid`` at 1 writes SRAM entry
   ``{wr_slot, wr_word}``, which the reset holds at 0, with stale data. Every
   other load of ``wr_valid`` (the syndrome's sequence registers, the
   decoder's ``live``, the table's valid bits and the overrun register) is
   held by the same reset, and the syndrome's division registers do not read
   it.
3. Entry 0 is read for an output only after it has been written again since
   the lane was aligned (the second bound above).

Lane 11 of draw 3 clears bit 0 of ``dec_slot`` in ``start_slot_next``
(``decided ? dec_slot : start_slot`` in ``jrx_start_tracker``).

1. ``start_slot_next`` is read only by ``jrx_read_control``, which loads
   ``read_address`` with ``{start_slot_next - 1, F}``, the priming read,
   in every cycle with ``rel_run`` low. It differs from the design only in a
   cycle with ``decided``, and from the next edge on ``start_slot`` holds
   ``dec_slot`` in both.
2. The descrambler history (``state``) loads from every word read, so a wrong
   priming read is undone by the next one. Since 2.2 the SRAM reads only when
   the address moves, and it moves back on the next edge, so that read
   takes place as well. Only the last priming read before
   a release reaches the output: the address loaded at the release edge
   ``t``, from ``start_slot_next`` in the cycle before ``t``. At ``t + 1`` the
   reader takes ``{start_slot, 0}``.
3. A decision in the cycle before ``t`` pulses ``sts_start`` at ``t``, and
   ``jrx_release`` records the LEMC of the cycle after ``t`` as the lane's
   phase. The LEMC takes ``O`` at ``t``, so that report has phase ``O``.
4. A release at ``t`` needs the lane's ``phase_valid`` in the check cycle and
   in the cycle before ``t``, with the phase in the window. A valid phase was
   recorded on the current LEMC count, since every load of the LEMC and every
   loss of lock clears it, and a locked lane reports every 16E cycles at the
   same LEMC value. So the lane's valid phase is ``O``, which the window
   excludes, or the phase is not valid, and no release is issued at ``t``.

Lane 7 of draw 2 leaves ``wr_slot`` of the write control without reset.

1. ``wr_slot`` loads the reset ``slot`` at every edge, so from the first edge
   in reset it is 0 in both designs.
2. Every lane reset ends after at least one edge in reset: a core reset runs
   every lane clock, and an enable opens the clock gate two edges before
   ``lane_rst_n`` rises.
3. Before that edge ``wr_slot`` reaches only logic held in reset or gated by
   ``wr_valid`` (the SRAM write, ``restart_valid``, the syndrome's
   ``in_sequence`` and the overrun check), and ``wr_valid`` is held at 0.

Lane 90 of draw 2 leaves ``word`` of ``jrx_mb_align`` without reset, so it
counts through a lane reset instead of starting from 0.

1. Out of HUNT, the lane moves only through ``candidate``, which sets
   ``word`` to 0 in both designs, and from then on both count alike.
   ``aligned``, and with it ``wr_valid``, extended-multiblock lock and the
   start tracker's lock, stays 0 until LOCK.
2. Before the first candidate, ``word`` also reaches ``wr_word``, the
   syndrome unit and the start tracker, which act on it only with
   ``wr_valid`` or lock. It changes the lane's state only through
   ``last_word``, which steps ``slot``, and through the index of
   ``jrx_emb_lock``. That index is set to ``emb_len`` by the first EoEMB
   taken in HUNT once the lane is aligned, and used only after that.
3. So the fault leaves ``slot``, and with it ``wr_slot``, a constant number
   of slots ahead of the design. Every buffer address, correction-table slot,
   start slot and overrun compare is taken from the same count, and the
   output reads only entries written since the lane was aligned (the second
   bound above), so the slot numbering leaves the lane unseen.

Faults seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was seen to fail on a bad input. Port-level faults were placed
between the bench and a copy of the design kept outside the repository. The
faults of the release check, of the lanes' copies of E, of header and
extended-multiblock lock, of the burst degree, of the register side's
synchronizers and of the crossbar's word count were made in copies of the RTL
files, also kept outside. The
testbench as it stood before the runs placed events at release points passed
every run on each of the five faults of the release check.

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
   * - acknowledge passed on at the fourth ``reg_clk`` edge of a core
       reset (the register side's ``core_ready`` and acknowledge
       synchronizers two stages longer)
     - ``reset_cut``
     - acknowledge later than the limit, and in the 110 ns resets
       transfer cut by core reset before core_clk edge 11 acknowledged
       during the reset, at reg_clk edge 4
   * - a SYSREF edge at the edge after a write of E taken as disagreeing
     - ``realign``
     - ``SYSREF_MISMATCH`` for the edge accepted 1 edge after the write
   * - a commit at the copy edge of an earlier one cleared by that copy
     - ``remap``
     - committed map not in use at the first boundary after the write
   * - the crossbar's words counted with the live E (``jrx_xbar.sv`` as it
       was before the copy of E of the running output)
     - ``remap``
     - ``edge 7055: the committed map is not in use at the first boundary
       after the write``, in 8 of the 10 writes of E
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
   * - a release point checked when every enabled lane has some phase, valid
       or not, in the check cycle
     - ``window_e1``, ``window_e8``
     - release at edge 5895, outside the predicted edges 5911 to 5911
   * - the phases' validity in the cycle before the release point left out
       of the check
     - ``realign``, ``lanes``
     - release at edge 1393 with latency 5, and ``dac_valid`` rose where no
       release may happen
   * - a write of ``LANE_EN`` left out of the check
     - ``realign``
     - release at edge 10182, outside the predicted edges 10246 to 10246
   * - a SYSREF load at the release point left out of the check
     - ``realign``
     - release at edge 1874 with latency 4
   * - the release withheld when a lane's lock falls at the release point
     - ``lanes``
     - no release of one word at edge 4147
   * - lane 2's copy of E never loaded, or loaded one write late
     - every run but ``window_e1``
     - lanes did not lock with valid phases
   * - bit 0 of lane 1's copy of E stuck at 1
     - ``window_e1``, ``emb_error``
     - lanes did not lock with valid phases
   * - bit 2 of lane 3's copy of E stuck at 0
     - ``window_e8``
     - lanes did not lock with valid phases
   * - lane 0's copy of E without reset
     - ``core_reset``
     - lanes did not lock with valid phases, ``STATUS`` 0000eff1
   * - header lock after 32 valid headers once ``sd_ready`` returns
     - ``lanes``
     - ``STATUS`` reads 0000bbf1 28 edges after ``sd_ready`` rose on lane 2
   * - a lane that loses extended-multiblock lock goes back to verifying
       instead of hunting
     - ``emb_error``
     - ``STATUS`` reads 0000fff1 one extended multiblock after lane 0 lost
       lock
   * - the degree of a burst taken as 2 less for degrees 2, 3, 6 and 7, so
       that a burst reaching 1 or 2 bits before ``c[0]`` is corrected
     - ``fec``
     - payload bits of word 1344 changed by a parity-only error

The transmitter cross-check failed with the reference files missing and with
one digit of the stream file changed. The guard against errors placed too far
ahead failed when the six rounds of parity errors in ``fec`` were placed at
once. The framing checks of ``emb_error`` and the random FEC errors were seen
to fail through the mutants that they catch.

Buffer occupancy
----------------

The sign-off bench never sees ``EVENT.OVERRUN`` set, and this section shows
why no input sequence at the ports can set it. The lane's overrun check in
``jrx_read_control`` fires when a running lane writes word 0 of the slot that
``read_address`` is in. We define the occupancy of a lane in a cycle in which
``running`` (inside ``jrx_read_control``) and ``wr_valid`` are both high as

    occupancy = ({wr_slot, wr_word} - read_address) mod 256

which is the age in cycles of the entry being read. The overrun condition is
an occupancy of 0 or of 241 to 255 with ``wr_word`` at 0. The argument below
bounds the occupancy to 37 to 16E + 35 entries, 51 at E = 1 and 163 at E = 8,
so the event cannot be reached.

Cycles are numbered as in the RTL. A signal "in cycle c" holds between two
edges, and a register loaded at the end of cycle c shows the value in cycle
c + 1. E is the number of multiblocks in an extended multiblock, one more
than the 3-bit ``emb_len``.

Writer
~~~~~~

- ``jrx_mb_align`` counts ``word`` and ``slot`` up by one every cycle. The
  count jumps only on a pilot candidate, which exists only in the ``HUNT``
  state.
- ``jrx_write_control`` registers the count as ``wr_slot`` and ``wr_word`` and
  sets ``wr_valid`` from ``aligned`` (header lock and multiblock lock) of the
  cycle before. While ``wr_valid`` stays high the write address steps by one
  each cycle.
- Once ``aligned`` falls, multiblock lock needs a new candidate and four
  pilots, at least 64 cycles, before ``aligned`` and ``wr_valid`` can rise
  again.

Decisions
~~~~~~~~~

Take the multiblock in slot ``s`` whose word 0 is written in cycle ``t_w``
(``wr_valid`` high, ``{wr_slot, wr_word} = {s, 0}``), with the lane aligned
throughout.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - ``t_w``
     - word 0 of slot ``s`` written; ``is_start[s]`` was loaded with the
       extended-multiblock start flag one cycle earlier
   * - ``t_w + 28``
     - word 12 of slot ``s + 1`` written, the last parity bits
   * - ``t_w + 29``
     - ``syndrome_valid``
   * - ``t_w + 33``
     - ``result_valid`` from the fifth decoder stage
   * - ``t_w + 34``
     - ``dec_valid``, and ``decided`` in ``jrx_start_tracker`` when the lane
       is locked and ``is_start[s]`` is set
   * - ``t_w + 35``
     - ``start_slot`` is ``s``, ``sts_start`` pulses and the release
       controller records the lane's phase

In the specification's terms (Buffer budget and lane skew) the decision delay
is D = 35 cycles, that is ``L_dec`` = 7, against a budget of 44. A start
multiblock's word 0 is thus 35 entries behind the write address in the cycle
after its decision.

While ``lane_locked`` (``aligned`` and extended-multiblock lock) holds and E
does not change, ``index`` in ``jrx_emb_lock`` steps once a multiblock through
0 to E - 1, so a start comes every 16E cycles and each start is decided
exactly 34 cycles after its word 0 is written. ``is_start`` is cleared
whenever the lane is not locked, so a start is decided only if the lane was
locked from its word 0 to its decision. Extended-multiblock lock alone is lost
only at the edge after word 13 of a multiblock, while decisions fall in the
cycle in which ``wr_word`` is 2. Such a loss never removes a decision due in
the same or the next two cycles.

Release rule
~~~~~~~~~~~~

The lane needs only two facts about ``rel_run``. For every cycle c in which the
lane is out of reset and ``rel_run`` is high:

#. The lane pulsed ``sts_start`` in some cycle u <= c - 2, and showed
   ``sts_emb_lock`` in every cycle from u to c - 2.
#. ``cfg_emb_len`` held one value over cycles c - 5 to c - 1.

The release controller guarantees both for every lane, whatever the lanes
report:

- A release in cycle c (``rel_run`` rising) needs ``phase_valid`` of every
  enabled lane in cycle c - 1, and ``phase_valid`` is set by ``sts_start`` and
  cleared after any cycle without ``sts_emb_lock``.
- While running, a cycle without ``sts_emb_lock`` reaches ``emb_lock_q`` one
  cycle later and ``stop`` lowers ``rel_run`` one cycle after that.
- A write that changes E sets ``config_changed`` in the first cycle of the new
  value and clears the LEMC aligned flag. The next release needs an accepted
  SYSREF edge, which restarts every phase, and then a phase that is valid in
  both the check cycle (``ready_q``) and the last cycle. That places the
  release at least five cycles after the change.
- A lane leaves reset (``lane_rst_n``) two cycles after its ``LANE_EN`` bit
  rises, and ``config_changed`` lowers ``rel_run`` in the first of those
  cycles. While the lane was held in reset it showed no lock, so its phase is
  invalid until it reports a new start.

Fact 1 is the ``reported`` register and fact 2 the ``settled`` term of
``formal/jrx_release_rule.sv``.

Bound at the release
~~~~~~~~~~~~~~~~~~~~

Let ``rel_run`` rise in cycle c0, the cycle in which the LEMC holds
``OFFSET``. At the end of c0 ``read_address`` takes ``{start_slot, 0}`` and
``running`` is high from c0 + 1. The priming read of c0 is the entry before
the start, one cycle earlier, so it has the same occupancy as the first
released read.

- By fact 1 the lane was locked from a decided start up to cycle c0 - 3, and by
  fact 2 E was constant. By the decision timing, the newest decision made at or
  before c0 - 1 lies in cycles c0 - 16E to c0 - 1. A lock loss in c0 - 2 or
  c0 - 1 can remove a due decision only through ``aligned``, and then
  ``wr_valid`` is low in c0 + 1 and nothing is written for the rest of the run.
- That decision's start was written in cycle ``t_w`` = (decision cycle) - 34,
  so the occupancy in c0 + 1 is (c0 + 1) - ``t_w``, between 36 and 16E + 35.
- The window check never releases on the lane's own phase, because it takes
  the phase strictly before or after ``OFFSET``. A decision in c0 - 1 would be
  recorded in c0, at the LEMC value ``OFFSET``, and a locked lane reports
  every 16E cycles at the same LEMC value. At the top the occupancy is
  therefore 37 to 16E + 35. The lane proof below, which does not see the
  window, proves 36 to 16E + 35.

While running
~~~~~~~~~~~~~

Writer and reader both step by one entry a cycle, so the occupancy of a run is
the one of its release. If ``aligned`` falls in cycle z, ``wr_valid`` is low
from z + 1 and ``sts_emb_lock`` from z + 1, so by fact 1 ``rel_run`` is low by
z + 3 and ``running`` by z + 4, long before multiblock lock can return. A
lane reset clears ``running``. Every other stop of the release controller only
ends the run.

.. list-table::
   :header-rows: 1

   * - E
     - Smallest occupancy at the top (entries)
     - Largest occupancy, 16E + 35 (entries)
     - Margin to 241 (entries)
   * - 1
     - 37
     - 51
     - 190
   * - 2
     - 37
     - 67
     - 174
   * - 4
     - 37
     - 99
     - 142
   * - 8
     - 37
     - 163
     - 78

The specification's budget of 173 entries at E = 8 is the same sum with the
decision delay taken at its budget of 44 cycles and one entry more for the
priming read, which it counts at the edge after the release. 163 is the
figure of the RTL as it stands.

Checker in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

``tb/jrx_tb_occupancy.sv`` holds the checker and a ``bind`` that places it in
every ``jrx_lane``. In every lane clock cycle with ``reset_n``, ``running``
and ``wr_valid`` high it computes the occupancy and raises ``$error`` when it
lies outside 37 to 16E + 35. E comes from the lane's ``emb_len`` register on
the edge that loads the start entry, so a write of E on the release edge does
not move the bound. Each time a lane's smallest or largest occupancy changes
it prints ``FIGURE min_buffer_occupancy_laneN_entries`` or
``FIGURE max_buffer_occupancy_laneN_entries``, so the last such line of a run
gives the run's figure. The checker prints nothing at the end of a run,
because the last line of a run must stay ``BENCH PASS``.
``+occupancy_limit=N`` and ``+occupancy_floor=N`` replace the bounds and serve
only its self-test.

The sign-off bench check does not run the checker. Its design check refuses a
bench that reaches inside the design (item ``bench/inside`` on
``tb/jrx_tb_occupancy.sv``), so the checker is not in the bench files of
``designs/jrx_top.json``. The four-state simulator runs it in
``bench-occupancy`` (the twelve sign-off runs and the self-test),
``bench-xbar16`` and ``bench-saturation``, all outside CI.

Formal proof
~~~~~~~~~~~~

``make formal-occupancy`` (``formal/formal.mk``, outside CI) proves the
argument in two parts, assume-guarantee, with SymbiYosys and its PDR engine.
The top proof sees the lanes only through their free status outputs, and the
lane proof sees the top only through the release rule, so the two combine
without circular reasoning.

.. list-table::
   :header-rows: 1

   * - Proof
     - Model
     - Assumed
     - Proved
   * - ``jrx_release_guarantee`` ``prove``
     - ``jrx_top`` with the lanes' status outputs free, the core side of the
       register port (``acc_*``) free and SYSREF free
     - core reset in the first cycle, ``test_mode`` low
     - for each lane, ``lane_rst_n`` and ``rel_run`` high imply the release
       rule on that lane's ``sts_emb_lock``, ``sts_start`` and
       ``emb_len_lane``
   * - ``jrx_lane_occupancy`` ``e1`` to ``e8``
     - ``jrx_lane`` with the gearbox output (``blocks``), header lock
       (``header_locked``) and the SRAM read data free, the clock gate open
     - lane reset in the first cycle, ``test_mode`` and ``scan_en`` low, the
       release rule, ``cfg_emb_len`` held at E - 1
     - occupancy 36 to 16E + 35 whenever running and writing, and
       ``sts_overrun`` never set

The lane property also states where the newest decided start lies while the
lane stays locked (36 to 16E + 35 entries behind the write counter, with
``index`` equal to the multiblocks since that start modulo E) and which of
the last three multiblocks carry ``is_start``. These lemmas are proved in the
same assertion as the bound, which makes PDR converge several times faster
than on the bound alone (33 s against 101 s at E = 1).

The free inputs cover every behaviour of the cut units, so the lane proof
holds for any SerDes data and any header lock history. The open clock gate is
sound because a lane's clock stops only while ``LANE_EN`` is low, and then
``lane_rst_n`` holds the lane in reset from the next edge on. The self-tests
must fail. ``release_guarantee self_test`` asks for E unchanged over six
cycles instead of five and finds a release at step 10. ``lane_occupancy
self_test`` checks against 16E + 34 at E = 1 and finds a run at 51 entries at
step 150, which also shows that the bound is reached.

The tasks ``e1`` to ``e8`` hold E constant. The task ``free`` leaves
``cfg_emb_len`` free, so it covers a change of E while the lane is locked as
well. It ran for 15 minutes without a verdict in *occupancy-1* and passed in
32 minutes in *mutant-draws-2*. It has an hour and runs in ``make
formal-mutants``, not in ``formal-occupancy``. Each other proof has a time limit of
10 minutes, except E = 7 and E = 8, which took 8 and 7 minutes and are given
20. The run record *occupancy-1* gives the times and verdicts.

SYSREF_SEEN
-----------

Release 1.2 added ``EVENT.SYSREF_SEEN`` (bit 20) as a patch to copies of the
RTL and of the testbench. Since release 1.4 both are part of ``rtl/`` and
``tb/``, and ``signoff/jrx_top.toml`` runs the twelve runs on the RTL with
the bit. Its three ``[[fault]]`` entries plant the first three faults of the
table below in the RTL (``tests/cases/faults/``), and the bench must fail on
each.

Prediction
~~~~~~~~~~

The testbench predicts the bit from the SYSREF edges it drives, by the rule
in *Zarasai-JRX interface* (SYSREF and the LEMC). Every edge that the LEMC
prediction accepts sets it, whatever the LEMC then does with the edge. A write
of 1 clears it unless an edge is accepted at the same edge, and core reset
clears it.

The register driver records for each transfer the ``core_clk`` edges from the
rise of ``reg_req`` to the ``reg_clk`` edge on which ``reg_ack`` rises, and the
access lies in that range. The last clear is kept as such a range too. A read
is judged when every access edge in both ranges gives the same value, and the
value it returns then settles the range. An aimed request narrows the range to
its one access edge. Bit 20 is judged in this way in every read of ``EVENT``,
so every 1.1 check of ``EVENT`` keeps its mask, and the masks of bits 2 to 0
in ``realign`` take bit 20 as well. Where a step states the value, the
prediction must give it exactly, or the run fails as a testbench error.

Cases
~~~~~

Each case of *Zarasai-JRX interface* (SYSREF and the LEMC, Where requests
meet, Resets) is checked by an ``EVENT`` read in one of the twelve runs. The
read is named by the text that its failure prints.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case
     - Run
     - Read
   * - The edge that aligns the LEMC, before ``LEMC_ALIGNED`` is set
     - ``core_reset``
     - "the one SYSREF edge, which aligned the LEMC", after a bring-up with a
       single pulse. Also "SYSREF edge accepted 2 edges after a write of E" in
       ``realign``.
   * - Agreeing edges
     - ``core_reset``
     - "periodic SYSREF in agreement", after the single edge's bit has been
       cleared
   * - A disagreeing edge with ``REALIGN_EN`` at 0
     - ``realign``
     - "disagreeing SYSREF edge with REALIGN_EN at 0", with SYSREF off before
       and the output running. Also "SYSREF edge accepted 0 edges after a
       write of E".
   * - Disagreeing edges with ``REALIGN_EN`` at 1
     - ``realign``
     - "SYSREF loading the LEMC 0 edges before a release point", two single
       realigning edges after a clear
   * - An edge accepted at the edge after a write that changes E
     - ``realign``
     - "SYSREF edge accepted 1 edges after a write of E", where the edge sets
       no other event
   * - SYSREF high at the end of core reset
     - ``core_reset``
     - "SYSREF high since before the reset" and "SYSREF fallen, no edge yet",
       both clear
   * - A set and a write of 1 at the same edge
     - ``realign``
     - "write of EVENT 0 edges after a SYSREF edge is accepted, next read"
       finds the bit set. With the write one edge after the set, the next read
       finds it clear.
   * - A write of 1 with no edge, a write of 0
     - ``realign``
     - "SYSREF_SEEN after a write of 1" (clear) and "SYSREF_SEEN after a write
       of 0" (set), with SYSREF off
   * - A read at the edge of a set
     - ``realign``
     - "read of EVENT 0 edges after a SYSREF edge is accepted" finds the bit
       clear and its next read finds it set. A read one edge after the set
       finds it set.
   * - Register reset alone in mid-traffic
     - ``reg_reset``
     - "before register resets" finds the bit set with SYSREF off, and "after
       register resets" still finds it set after the 18 register resets of the
       run
   * - Core reset alone
     - ``core_reset``
     - "after core reset" finds the bit clear, where "the one SYSREF edge,
       which aligned the LEMC" found it set before the reset

The aimed accesses of ``realign`` take the delay from an aimed request to
its access edge from the stop at ``w + 1`` after an aimed write of E, which
the run measures first. Each is paired with one at the edge after the set,
which gives the opposite outcome, so an aim off by one edge either way fails
one of the pair.

On the 1.2 RTL the default mutant draw at the top holds survivor 97, which
1.1's draw did not: ``found`` of lane 0's burst search stuck at 1. It takes an
error that no rotation fits for a burst, and the random errors of ``fec``
gave lane 0 none that it then took as corrected. The fixed FEC errors of
``fec`` now give lane 0 three bits (341, 354 and 1301) that the fault takes as
a burst, and the run fails on it.

Readings
~~~~~~~~

- "The bit stays set" for a set and a write of 1 at one edge is read as set
  after that edge, whatever it held before. The ``realign`` steps start from
  the bit clear.
- The interface does not name the edge at which ``SYSREF_MISMATCH`` is set,
  so the aimed reads do not judge it. The reads after them do.
- The register port takes the same number of edges from an aimed request
  to its access for ``EVENT`` as for ``LINK``, as in Readings of the
  interface.

Results
~~~~~~~

The figures of release 1.2 come from ``signoff run signoff/jrx_top_eco.toml
--only lock,design,bench,coverage,mutants`` on b4208cc, and the faults from
``--only faults`` on 2b9b84f. On release 1.4 ``signoff run
signoff/jrx_top.toml --only lock,design,bench,faults`` passes on the RTL with
the bit (16 bench items, 3 of 3 faults caught), and the whole sign-off of the
release gives its figures (runs/signoff-5.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
   * - runs passing
     - 12 of 12
   * - simulated time of the twelve runs
     - 780 us (771 us in 1.1)
   * - processor time of the twelve runs
     - 3.6 s, against the check's 40 s
   * - reads of ``EVENT`` with bit 20 judged
     - 116, and 2 left free (both in ``window_e1``)
   * - line and branch coverage at ``jrx_top``
     - 100% of 696 lines and of 278 branches
   * - default mutant draw at the top
     - 28 of 30 and 20 of 20 (19 of 20 before the lane 0 error in ``fec``)
   * - faults of the top's sign-off
     - 3 of 3 caught

The two survivors of the default draw are 12 and 23, which change no port
(Survivors without a port effect).

Each fault below failed the bench check. The first three are the
``[[fault]]`` entries of the top's sign-off configuration. The others were
made in copies of the RTL patch of release 1.2 kept outside the repository,
and run on the bench of b4208cc.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First failure
   * - a write of 1 wins over a SYSREF edge at the same edge
     - ``realign``
     - bit clear after a write of 1 at the edge of a set
   * - no set by the edge ignored after a write of E
     - ``realign``
     - bit clear for the edge accepted 1 edge after a write of E
   * - an edge detector of its own that resets to 0
     - ``core_reset``
     - bit set with SYSREF high since before the reset
   * - a write of 0 also clears the bit
     - ``realign``
     - bit clear after a write of 0
   * - the bit left out of the core reset
     - ``core_reset``
     - bit set after core reset
   * - a read returns the bit of the same edge
     - ``realign``
     - bit set in a read at the edge of a set
   * - set one edge early, or one edge late
     - ``realign``
     - the aimed read or write at the set, or one edge after it
   * - set only by edges that align, realign or mismatch
     - every run but ``reg_reset`` and ``reset_cut``
     - bit clear after agreeing edges
   * - no set before alignment
     - ``core_reset``, ``realign``, ``window_e1``, ``window_e8``
     - bit clear after the aligning edge
   * - no set by a realigning edge
     - ``realign``
     - bit clear after two realigning edges
   * - no set by a disagreeing edge with ``REALIGN_EN`` at 0
     - ``realign``
     - bit clear for the edge accepted at a write of E

Limits
~~~~~~

- The aimed accesses run once each, at E = 4 with ``REALIGN_EN`` at 0, and
  the edge agrees or disagrees as the aimed request falls against the LEMC.
- The register resets of ``reg_reset`` run with SYSREF off, so no edge meets
  a register reset.
- No transfer to ``EVENT`` is cut by a reset.
- The bench has not been run on the 1.2 netlists (gate-level check).

Commit while running
--------------------

The first step of ``remap`` commits a map while the output runs, writes one
more shadow select while the commit waits, and reads ``COMMIT`` until the
copy. Let b be the boundary just passed, the edge at which the LEMC takes
``OFFSET``, with E = 4. The commit must land at b + 5, the copy edge of b, or
later, so that it waits for the next boundary b + 64. The shadow write must
land before that boundary's copy edge b + 69 to join the copy
(*Zarasai-JRX interface*, Crossbar commit). We place both from the interface
and not from the port's own latency.

- The access is the third ``core_clk`` edge after the ``reg_clk`` edge that
  samples ``reg_req``, or the fourth (*Zarasai-JRX interface*, Register
  port). The commit is submitted at the falling core edge after b + 1. The
  driver raises ``reg_req`` at a later falling ``reg_clk`` edge, and the
  sampling edge follows half a ``reg_clk`` cycle after that, past edge b + 2,
  so the commit lands at b + 5 or later.
- Each acknowledge may rise and fall at the driver's limit, 8 ``reg_clk``
  cycles after the sampling edge at both periods (Readings of the
  interface). The shadow write is then sampled at most 20.5 ``reg_clk``
  cycles after the commit is submitted, and lands by b + 66 at 6.667 ns and
  by b + 60 at 7.5 ns.

The testbench checks each placement at the sampling edge, before the
acknowledge, and fails with a ``testbench:`` error when the access can fall
outside its edges. The scoreboard takes the shadow write into the pending map
before the write, since at the limit the write is acknowledged after the
copy. A read of ``COMMIT`` is judged by the same rule: 1 when it lands before
the copy edge, 0 when it lands at or after it, and not judged when it can
fall on either side. Each later map committed while running (the reset map
on both products and the derivative's three maps) is followed at once by a
read, which lands before the copy edge for the same reason and must return 1.

The write of ``CTRL`` that stops the output with a commit pending follows a
commit submitted after b + 2 and must land by b + 62, so that the last word
leaves before the first word of the next boundary would. At the driver's
limit it can land at b + 67 at 6.667 ns, and at some ``reg_clk`` phases no
commit that waits for the next boundary leaves room for it. That step
therefore fails its own check on a port that uses the whole limit at
6.667 ns. With the limit counted from the rise of ``reg_req`` instead (6
``reg_clk`` cycles after the sampling edge at 6.667 ns, 7 at 7.5 ns), the
write lands by b + 55.

.. list-table::
   :header-rows: 1

   * - Access
     - Must land
     - Latest at the driver's limit, 6.667 / 7.5 ns
     - Seen
   * - commit
     - from b + 5
     - b + 5 at the earliest
     - b + 5 to b + 9
   * - shadow write, read after a commit
     - before b + 69
     - b + 66 / b + 60
     - b + 32 to b + 39
   * - write of ``CTRL`` with a commit pending
     - by b + 62
     - b + 67 / b + 61
     - b + 33 to b + 40

The last column comes from the 44 ``remap`` runs of ``bench-phases`` and
``l2-bench-phases`` on the working tree before release 3.3, with a probe that
printed each placement (not kept). The first read of ``COMMIT`` lands before
the copy edge in 34 of the 44 runs, and the read after each later commit in
all of them.

Commit at a write of E
----------------------

The crossbar copies a pending commit onto the first word of an extended
multiblock of the output. *Zarasai-JRX interface* (Crossbar commit) counts
those words in the E with which the output was released, also in the last
words that are still on their way after a write of E has stopped the output.
A crossbar that counts them with the live E moves the wrap of its count at
the write, and the copy then comes only after the last valid word, for every
E below 8 (the second row of the table below).

The step ``commits_at_emb_writes`` at the end of ``remap`` covers this on
both products. It runs at E = 4 and takes the delay from an aimed request to
its access from the stop of the ``LANE_EN`` write that ``commits_at_copy_edges``
measures. A boundary b is an edge at which the LEMC takes ``OFFSET``, and its
first word reaches ``dac_data`` at b + 6. Each of the ten writes goes as
follows:

- A new map is written to the shadow selects, and a commit after the copy
  edge of the boundary before b, so that the commit is pending at b.
- An aimed write of E lands at w = b + k, with k from 0 to 4. The output
  stops at w + 1, while the first word of b is one of the five words still
  on their way.
- The scoreboard requires the new map on that word and on every word after
  it. The run also requires the change on the bus at b + 6, the fall of
  ``dac_valid`` at w + 7 and ``COMMIT`` at 0 afterwards.
- The lanes are brought up again at E = 4, with the next offset chosen in
  the window so that the next write can be aimed. The transmitter keeps
  E = 4, so no lane locks at the lengths in between.

Five writes lower E to 1, 2 or 3 and five raise it to 5 to 8, one of each
at every k. The reference model gives the same copy edge b + 5 for k = 0
to 4, lowered and raised (a probe of ``run_top`` with the write of ``LINK``
at b + k, not kept). The scoreboard already counted the words of an output
in the E of its release, so it needed no change.

.. list-table::
   :header-rows: 1

   * - Crossbar
     - ``jrx_top``
     - ``jrx_top_l2``
   * - as in the RTL (3400022)
     - ``remap`` passes, 10 of 10 writes
     - ``remap`` passes, 10 of 10 writes
   * - ``jrx_xbar.sv`` from 86ebc12, before the copy of E
     - 8 of 10 writes fail (k = 0 to 3), ``BENCH FAIL: 39 errors in test
       remap`` at 6.667 ns
     - 8 of 10 writes fail (k = 0 to 3), ``BENCH FAIL: 39 errors in test
       remap`` at 6.667 ns

Every failing write prints ``the committed map is not in use at the first
boundary after the write`` at b + 6, followed by the mismatching slots. The
old crossbar gives the right map at k = 4, where the write lands after its
count has wrapped. Both rows hold at 6.667 and 7.5 ns, in Verilator built as
the sign-off builds the bench. The new step also passes at both periods in
every ``reg_clk`` clocking of ``bench-phases`` in Verilator, in the
four-state simulator at both periods, and with ``XBAR_SLOTS = 16`` and
``+xbar_slots=16`` on the RTL.

The step takes ``remap`` from 43 to 135 us of simulated time. In the
sign-off's design and bench checks on the working tree over 3400022, the
twelve runs took 5.71 s of simulation on ``jrx_top`` and 2.75 s on
``jrx_top_l2``, against the check's 40 s. With the bench as it was before,
whose ``reset_cut`` fails on this RTL, they took 4.61 s and 2.50 s.

Register port bench
-------------------

The register side samples ``core_rst_n`` through a two-stage synchronizer
on ``reg_clk`` (``core_ready``). A port whose ``core_ready`` is cleared by a
reset synchronizer as soon as ``core_rst_n`` falls lets the next values of
``reg_ack``, ``reg_rdata`` and ``req_level`` follow that asynchronous edge
between ``reg_clk`` edges. The sign-off bench cannot see this at the ports,
so ``tb/jrx_reg_port_tb.sv`` tests the port alone and looks inside it.

On the core side the synchronized core reset clears ``u_req_sync``,
``ack_level`` and ``acc_armed`` asynchronously, and the reset tree can reach
them a few hundred picoseconds apart. The access term is ``req_seen &
acc_armed``, and the reset clears both, so whichever it reaches first the
term can only fall. The case ``reset_skew_access.patch`` makes the term
``req_seen & ~ack_level``. After a read has been performed, a reset that
reaches ``ack_level`` first then raises the term until it reaches
``u_req_sync``, and a ``core_clk`` edge in that gap loads ``rd_hold`` with
the register's reset value. An acknowledge already in the register side's
synchronizer rises after the fall with that value, where the interface asks
for the value from before the reset. The bench's skew trials are aimed at
this.

The reset can also reach the register that is read before or after the
port's own flops. The case ``ack_at_access.patch`` gives the port before
``acc_done``, in which ``ack_level`` rises at the access edge itself. There a
reset that reaches the register first lets the access edge load ``rd_hold``
with the register's reset value and raise ``ack_level`` until the reset
reaches the port. A ``reg_clk`` edge inside that pulse, while the register
side's view of the reset is still high, gives ``reg_ack`` at the third edge
after the fall with the reset value. A zero-delay simulation cannot show
this, so the bench's register skew trials model the skew and steer the
``reg_clk`` phase.

Set-up:

- ``jrx_reg_port`` with its ``jrx_sync_2ff`` stages, a ``jrx_reset_sync`` on
  each clock as in the top, and ``jrx_tb_reg_model``, one register at 0x0A4
  with the reset value 0x5A0FC3A5, written on ``acc_valid`` and
  ``acc_write`` and read through ``rd_data``.
- ``core_rst_n`` reaches ``core_rst_in_n`` through a transport delay d of 0,
  0.3, 0.6, 2.0 or 6.5 ns (``+delay_ps``), within the one core period that
  the constraints allow for that path.
- The synchronized core reset reaches the port's ``core_rst_n``,
  ``u_req_sync`` and the register model through three transport delays. All
  are 0 except in a skew trial, where one or two of them are the skew.
- ``core_clk`` runs at 6.667 ns. ``reg_clk`` runs 500 ppm slow from 13.3 ns
  or 500 ppm fast from 16.6 ns, so that its phase walks about 74 core
  periods in a run.
- The host is synchronous to ``reg_clk`` and drives in the time step of the
  rising edge. The port is connected by name (``.*``), so the bench also
  builds against the version with a ``test_mode`` input.

The simulator joins a child's input port to the parent's net. In a small
test a force on a child's input port also moved the parent's net and a
sibling's input, so a force on ``dut.u_req_sync.rst_n`` would reset the
whole core side at once. The bench instead keeps a copy of ``u_req_sync``
on ``core_clk``, with the port's request level as its input and the second
delayed reset as its reset. From the fall until the reset has reached both
stages through the port as well, a skew trial forces the port's ``stage1``
and ``stage2`` to the copy's. The stages are compared with the copy before
each force. Both names exist in the port with ``acc_armed`` and in the one
before it, so the bench builds against either.

Each run cuts a write and a read with a core reset that falls 0.1, 0.5, 1,
3, 10 or 19.5 ns before each ``reg_clk`` edge of the transfer, from the one
that raises ``reg_req`` to the one after ``reg_ack`` is seen low, and lasts
60 or 130 ns. A read takes 10 ``reg_clk`` cycles, so that makes 288 cut
transfers a run, each after a clean write of a value that neither the reset
nor the cut transfer gives.

Each run then repeats a write and a read with skewed resets. The reset
lasts 60 ns, the interface's minimum, and falls 0.1, 0.5, 0.9 or 3 ns before
each of ``core_clk`` edges 2 to 12 after the request level rises. The access
is at edge 3, so the reset can cut it, and at edges 4 to 12 it follows the
access while the acknowledge crosses the register side's synchronizer and
``reg_ack`` rises. The reset reaches ``u_req_sync`` 0.3 or 1 ns before or
after the rest of the core side, or together with it, which makes 440 skew
trials a run. An offset below the skew puts that ``core_clk`` edge between
the two arrivals (a gap edge). The release is delayed by the same lags as
the fall.

Each run ends with register skew trials, a write and a read for each of the
following:

- The reset reaches the register model 0.3 or 1 ns before the port's
  ``core_rst_n`` and ``u_req_sync``, or that much after them.
- ``core_rst_n`` falls 0.05, 0.1 or 0.2 ns before or after the access edge,
  or by the skew before it, so that the later arrival lands on the edge
  itself. The access edge is the third ``core_clk`` edge after the
  ``reg_clk`` edge that takes the request. The reset lasts 60 ns.
- The first ``reg_clk`` edge after the access edge comes 0.02, 0.07, 0.13,
  0.27, 0.44, 0.67 or 1.17 ns after it. Before the request the bench
  stretches one low phase of ``reg_clk`` by less than one core period, so
  that the edge that takes the request lands at the right distance after a
  ``core_clk`` edge. A longer cycle is legal for the asynchronous clock, and
  every run reaches the same phases, whatever its ppm.
- The register side's view of ``core_rst_n`` comes after both arrivals, at d
  or at the skew plus 0.08 ns, whichever is later (0.38 to 6.5 ns after the
  pin).

That makes 392 trials a run. The phases and offsets are chosen so that no
``reg_clk`` edge shares a time step with an arrival or with the register
side's view of the fall.

The checks:

- The terms ``done``, ``take``, ``core_ready`` and ``ack_keep`` change only in
  the time step of a ``reg_clk`` rising edge or of the register reset, and
  ``rd_hold`` never changes while ``done`` selects it.
- Every access is recorded at the ``core_clk`` edge that performs it, and an
  access at an edge where the reset has reached the port's ``core_rst_n``
  or ``u_req_sync`` fails. An access to the register model alone in reset
  passes, because the port cannot see that reset.
- The last access before ``reg_ack`` rose is taken as the acknowledge's own.
  An acknowledge before the fall needs an access before it, and the register
  holds the reset value afterwards. One at ``reg_clk`` edge 1 to 3 after the
  fall may belong to an access before the reset. A read then returns the old
  value, and a write leaves the reset value, or the new one if it was
  performed again. Every other acknowledge needs an access after the reset
  ends, a read then returns the reset value and a write holds. In a skew
  trial, a read at edges 1 to 3 that returns another value fails with its
  own message, ``acknowledged at reg_clk edge N after the fall, the read
  returned ..., not ... from before the reset``. A register skew trial gives
  the same message for any read acknowledged at edges 1 to 3 with another
  value than the one from before the reset, whatever access it belongs to.
  Its messages name the skew, the fall against the access edge, the
  ``reg_clk`` phase and the register side's delay.
- In a register skew trial the access term must be up 0.01 ns before the
  access edge, so that the trial is known to aim at the access.
- ``reg_rdata`` is 0 whenever ``reg_ack`` is low and in the acknowledge of a
  write, and holds while the acknowledge of a read is high.
- Every transfer is acknowledged within the interface's limit, counted from
  three ``reg_clk`` cycles after the reset ends, and the register is read
  back through the port after each.

``make reg-port-bench`` runs the ten runs in the four-state simulator with
one thread, and every run must end in ``BENCH PASS``. ``make
reg-port-bench-selftest`` runs them again on one copy of the RTL for each
case in ``tests/cases/reg_port/``, and every run must fail there with the
message of the check that the case is made for:

.. list-table::
   :header-rows: 1

   * - Case
     - Port that it gives
     - Message every run must fail with
   * - ``async_core_ready.patch``
     - ``jrx_reg_port.sv`` before the ``core_ready`` synchronizer
     - ``changed at ... between reg_clk edges``
   * - ``reset_skew_access.patch``
     - ``jrx_reg_port.sv`` before ``acc_armed`` and ``acc_done``, with the
       access term ``req_seen & ~ack_level``
     - ``u_req_sync late, ...: acknowledged at reg_clk edge 1 to 3 after
       the fall, the read returned``
   * - ``ack_at_access.patch``
     - ``jrx_reg_port.sv`` before ``acc_done``, made with ``git diff -R``
       of that change
     - ``register reset ... ns early, ...: acknowledged at reg_clk edge 1
       to 3 after the fall, the read returned``

Both targets together took 8.1 s on the working tree over 53a81ac, with
the three cases. In ``make reg-port-bench`` every run gave the same counts
of cut transfers:

.. list-table::
   :header-rows: 1

   * - Outcome of a cut transfer
     - Each of the ten runs
   * - acknowledged before ``core_rst_n`` fell
     - 144
   * - read acknowledged at ``reg_clk`` edge 1 or 2 after the fall, old value
     - 24
   * - write acknowledged at ``reg_clk`` edge 1 or 2, undone by the reset
     - 24
   * - write acknowledged at edges 1 to 3 and performed again
     - 0
   * - any acknowledge at ``reg_clk`` edge 3
     - 0
   * - performed after the reset and then acknowledged
     - 96

The skew trials gave the following counts, as the lowest and highest of the
ten runs of ``make reg-port-bench``. Each row has 88 trials. The reads at
edges 1 to 3 with a gap edge are the trials in which the port before
``acc_armed`` can load ``rd_hold`` under the reset.

.. list-table::
   :header-rows: 1

   * - Skew, ``u_req_sync``
     - Trials with a gap edge
     - Reads at edges 1 to 3 (with a gap edge)
     - Writes at edges 1 to 3, undone
     - At edge 1 / 2 / 3
     - Before the fall
     - After the reset
   * - 0
     - 0
     - 22 to 24 (0)
     - 21 to 23
     - 22 to 24 / 19 to 25 / 0
     - 0
     - 41 to 45
   * - 0.3 ns, early
     - 22
     - 23 to 24 (6)
     - 23
     - 21 to 23 / 24 to 25 / 0
     - 0
     - 41 to 42
   * - 0.3 ns, late
     - 22
     - 23 to 24 (6)
     - 23
     - 18 to 22 / 25 to 28 / 0
     - 0
     - 41 to 42
   * - 1 ns, early
     - 66
     - 24 (18)
     - 23 to 24
     - 22 / 25 to 26 / 0
     - 0
     - 40 to 41
   * - 1 ns, late
     - 66
     - 24 (18)
     - 23 to 24
     - 22 / 25 to 26 / 0
     - 0
     - 40 to 41

No write was performed again, and no skew trial was acknowledged at edge 3
or before the fall.

The register skew trials gave the same counts in all ten runs. Each row
has 98 trials, 42 of them with a ``core_clk`` edge in the gap (the access
edge, for the three offsets below the skew). Every trial was performed
again after the reset and then acknowledged, none at edges 1 to 3.

.. list-table::
   :header-rows: 1

   * - Register model
     - Trials with a ``reg_clk`` edge in the gap
     - Acknowledged at edges 1 to 3
     - Performed after the reset
   * - 0.3 ns early
     - 30
     - 0
     - 98
   * - 0.3 ns late
     - 30
     - 0
     - 98
   * - 1 ns early
     - 62
     - 0
     - 98
   * - 1 ns late
     - 62
     - 0
     - 98

On the version before the synchronizer all ten runs fail with 1258 to 1267
errors, every one of them from the sampling check. The first is ``core_ready
changed at 5.000 ns`` at power-on for d = 2 ns. Its outcomes stay within the
interface, so only the sampling check sees it. A copy of the RTL with both
synchronizers of the register side two stages longer was also run once,
before the skew trials. It acknowledges at edge 3, which passes, and at edge
4 from the access before the reset, which fails as ``acknowledged at reg_clk
edge 4 after the fall, during the reset`` and as a read of the old value
after the reset.

On the port before ``acc_armed`` all ten runs fail with 220 errors. 116 of
them are in the skew trials with ``u_req_sync`` late, and the other 104 are
the register skew trials' errors listed below for ``ack_at_access.patch``.
Two runs with the ``u_req_sync`` late trials left out passed, before the
register skew trials were added, because with ``u_req_sync`` early the reset
lowers ``req_seen`` first. The first errors of run ``0_slow`` (d = 0,
``reg_clk`` slow) are these. The first is the access of edge 3 performed in
the gap, which is then performed again after the reset::

   ERROR at 356307.814 ns: access at 356307.814 ns while the core is in reset
   ERROR at 359754.653 ns: access at 359754.653 ns while the core is in reset
   ERROR at 360013.210 ns: read at skew 0.3 ns, u_req_sync late, with core_rst_n falling 0.1 ns before core_clk edge 4 of the request: acknowledged at reg_clk edge 2 after the fall, the read returned 5a0fc3a5, not e655cd53 from before the reset
   ERROR at 362781.471 ns: access at 362781.471 ns while the core is in reset
   ERROR at 363034.720 ns: read at skew 0.3 ns, u_req_sync late, with core_rst_n falling 0.1 ns before core_clk edge 5 of the request: acknowledged at reg_clk edge 2 after the fall, the read returned 5a0fc3a5, not c295d981 from before the reset

With the limit of 40 printed errors lifted in a copy of ``jrx_tb_pkg``, every
run listed the same 116: 24 reads that returned 0x5A0FC3A5 (6 at 0.3 ns and
18 at 1 ns, 12 at edge 1 and 12 at edge 2), 80 accesses while the core was
in reset and 12 changes of ``rd_hold`` while ``done`` selected it.

On the port before ``acc_done`` all ten runs fail with 104 errors, all in
the register skew trials with the register model early, and the other
trials pass. With the printing limit lifted, every run listed the same
errors:

- 26 reads acknowledged at ``reg_clk`` edge 3 after the fall with
  0x5A0FC3A5 (8 with the register 0.3 ns early, 18 with it 1 ns early). Each
  fails twice, as acknowledged during the reset and on its value.
- 26 writes acknowledged at edge 3, each failing as acknowledged during the
  reset and as not holding the new value after it.

These are the trials with the fall 0.05 to 0.2 ns before the access edge
and the first ``reg_clk`` edge inside the gap. The first errors of run
``0_slow`` are these::

   ERROR at 557911.364 ns: read with the register reset 0.3 ns early, core_rst_n falling 0.20 ns before the access edge, reg_clk edge 0.02 ns after it, core_rst_in_n 0.38 ns late: acknowledged at reg_clk edge 3 after the fall, during the reset
   ERROR at 557911.364 ns: read with the register reset 0.3 ns early, core_rst_n falling 0.20 ns before the access edge, reg_clk edge 0.02 ns after it, core_rst_in_n 0.38 ns late: acknowledged at reg_clk edge 3 after the fall, the read returned 5a0fc3a5, not 78343bf3 from before the reset

Its register skew trials gave these counts in every run:

.. list-table::
   :header-rows: 1

   * - Register model
     - At edge 1 / 2 / 3
     - Reads at edges 1 to 3 (with a ``reg_clk`` gap edge)
     - Failing reads
     - Failing writes
   * - 0.3 ns early
     - 0 / 12 / 30
     - 21 (15)
     - 8
     - 8
   * - 0.3 ns late
     - 0 / 12 / 0
     - 6 (0)
     - 0
     - 0
   * - 1 ns early
     - 0 / 12 / 62
     - 37 (31)
     - 18
     - 18
   * - 1 ns late
     - 0 / 12 / 0
     - 6 (0)
     - 0
     - 0

The other acknowledges at edges 2 and 3 belong to reads and writes
performed at the access edge before a fall after it, and pass.

Limits of this bench:

- On the working tree no trial is acknowledged at the third edge. The
  acknowledge synchronizer samples ``ack_level``, which the core reset clears
  at the fall, so an acknowledge from before the reset comes at edge 1 or 2
  whatever d is. A port that passed the acknowledge one edge later would
  still pass most trials.
- No register skew trial is acknowledged at edges 1 to 3 on the working
  tree, so their check of the value from before the reset is exercised only
  on the case ports.
- No write is performed again. With a reset of 60 ns or more the register
  side lowers ``req_level`` before the core leaves reset.
- The delay moves the whole reset by d. A fall that one synchronizer stage
  sees and the next does not is not modelled, since the simulator resolves
  every sample at once. Likewise no flop is made metastable by a reset
  that arrives at its clock edge. The skew trials' offsets keep both
  arrivals at least 0.1 ns from a ``core_clk`` edge. In the register skew
  trials the offset equal to the skew puts the later arrival in the time
  step of the access edge, where the simulator takes the edge first.
- A trial skews either ``u_req_sync`` or the register model against the
  rest, never both. ``ack_level``, ``acc_armed`` and ``acc_done`` share one
  arrival, and so do the two stages of ``u_req_sync``.
- The release is delayed by the same lags as the fall, so the parts leave
  reset up to 1 ns apart, after the ``core_clk`` edge that releases them.
  A release that reaches the port and the register model on either side of
  a ``core_clk`` edge is not tested.
- In the register skew trials the register side's view of the reset comes
  after both arrivals, the order in which the port before ``acc_done``
  fails, and d is used only where it is later than the skew plus 0.08 ns. A
  view that arrives between the two arrivals is not tested.
- A failing write in the register skew trials is seen only through the
  access times that the bench records. At the ports the register holds the
  reset value, which the interface also allows for a write performed before
  the reset.
- During the skew the port's ``u_req_sync`` is replaced by the bench's copy
  of it. The comparison before each force catches a copy that has drifted
  from the port, but a port whose synchronizer had another depth or reset
  value would be tested with the copy's behaviour in the gap.
- The skew trials aim at ``core_clk`` edges counted from the rise of the
  request level and at the access at edge 3. They do not check where the
  access was, so a port that performed it at another edge is still judged
  but at other points of the handshake. The register skew trials check only
  that the access term is up just before their access edge.
- Register resets happen only at power-on.

Two-lane derivative
-------------------

``jrx_top_l2`` places two lane partitions under the full link's top logic,
with four converters, a 256-bit bus and a crossbar from 16 lane slots to 16
output slots. The bench checks it with ``JRX_LANES=2`` defined, which
``designs/jrx_top_l2.json`` gives the bench, and runs the same twelve tests
on its two lanes. Without the define the bench is the full link's, and its
twelve runs print the same lines as before the change (run ``top-2`` against
``base-top``, every line but the simulator's own).

The lane count sets the bus width, the output slots and the converters that
the scoreboard checks, and the loops over lanes. Lane tests name their lanes
by role: the lane left out at bring-up and disabled at a release point is the
last one (lane 3, or lane 1), the lane whose SerDes drops ``sd_ready`` is the
one before it (lane 2, or lane 0), and the lane disabled and enabled again
while the others run is lane 1, or lane 0. Errors that ``fec`` places on lanes
2 and 3 go to lanes 0 and 1 one multiblock later, and ``counts_against_accesses``
takes four sets of two skews instead of two sets of four, so that skews 0 to
7 are all met. Registers of converters 4 to 7 are written and read wherever
the full link's are, and must read 0.

The register map differences are checked as follows:

- ``ID`` reads 0x4A525832 in ``workload``, ``reg_reset`` and ``reset_cut``.
- Writes of ones to ``CTRL`` and ``SERDES`` read back 0x103 and 0x303, and
  every write of 0xF to ``LANE_EN`` leaves it at 0x3 without a stop.
- ``PHASE`` and ``FEC_COUNT`` of lanes 2 and 3 read 0 after reset and after
  writes of ones, and ``XBAR_SEL`` 4 to 7 read 0 after every map written.
- Every read of ``STATUS`` and ``EVENT`` takes the full link's mask, so the
  lock and event bits of lanes 2 and 3 must read 0 throughout.

``remap`` covers DR-10 and DR-14 on ``dac_data``. Its first map swaps the two
lanes on the even output slots and names lane slots 16 to 31 on the odd ones.
The derivative then commits, while the output runs, the identity map (an
identity write of 0x03020100 to ``XBAR_SEL`` 0 reads back as written), the
reset map with every select moved past lane slot 15, and the identity map
with every odd output slot past it. Each map must reach the bus at the first
boundary after its commit, with zeros on every slot past lane slot 15. The
full permutation ``(7j + 3) mod 16`` of the 16 outputs follows, committed
while the output is stopped.

Stalls
~~~~~~

The rule of DR-11 holds on both products: once ``dac_valid`` has risen, a
cycle without it fails the run unless the test has a cause for a stop. The
fault ``tests/cases/faults/release_valid_stall.patch`` stops the release path
for the cycle before every release point while the output runs. The lanes
then re-arm and release again on the next cycle, so the output resumes on the
first word of an extended multiblock with a latency of 6, the same as a real
release. Only the stall rule can see it, and the bench fails every run on it.

.. list-table::
   :header-rows: 1

   * - Fault (``tests/cases/faults/``)
     - Product
     - Runs failing
     - First failure
   * - ``release_valid_stall.patch``
     - both
     - 12 of 12
     - ``dac_valid`` low with no cause for a stop, 63 cycles after it rose
       (``workload``)
   * - ``xbar_missing_slot_wraps.patch``
     - derivative
     - ``remap``
     - the committed map is not in use at the first boundary after the write
   * - ``xbar_select_low_bit_lost.patch``
     - derivative
     - 4 of 12
     - ``XBAR_SEL`` 2 reads 0x1E1E1E1E, expected 0x1F1F1F1F (``workload``)
   * - ``regs_l2_full_link_id.patch``
     - derivative
     - 3 of 12
     - ``ID`` reads 0x4A525843 (``workload``)

These come from the sign-off's faults check on uncommitted copies of the
sign-off configurations with the patches as ``[[fault]]`` entries (runs
``l2-neg`` and ``top-faults``), and the three SYSREF_SEEN faults failed the
derivative's bench as well.

Results
~~~~~~~

The figures of release 3.3 (30b7684), from ``make signoff`` on a clean
checkout (runs/signoff-13.rst) and, for the mutant draws, ``make
mutant-draws`` and ``make l2-mutant-draws`` on the same commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jrx_top_l2``
     - ``jrx_top``
     - Run
   * - Runs passing at 6.667 ns
     - 12 of 12
     - 12 of 12
     - sign-off bench
   * - Throughput, ``workload``, 6.667 ns
     - 38.398 Gb/s
     - 76.796 Gb/s
     - the same
   * - Runs passing and throughput at 7.5 ns
     - 12 of 12, 34.133 Gb/s
     - 12 of 12, 68.267 Gb/s (lane 12 of 12)
     - ``l2-bench-133``, ``bench-133``
   * - ``reg_clk`` clockings, both periods (four-state simulator)
     - 264 of 264
     - 264 of 264
     - ``l2-bench-phases``, ``bench-phases``
   * - Release latency, lane spread
     - 6 on both lanes, 0
     - 6 on every lane, 0
     - all of the above
   * - Lines, top
     - 731 of 731
     - 729 of 729
     - sign-off coverage
   * - Branches, top
     - 290 of 291
     - 289 of 290
     - the same
   * - Lines and branches, lane
     - not counted apart
     - 434 of 434, 170 of 170
     - the lane's sign-off coverage
   * - Mutants, default draw, all; control
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20 (lane 30 of 30, 18 of 20)
     - sign-off mutants
   * - Mutant draws 2 and 3, all; control
     - 28 of 30, 19 of 20 in both
     - top 29 of 30 and 26 of 30, lane 28 of 30 and 25 of 30
     - ``make l2-mutant-draws``, ``make mutant-draws``

The branch not covered at either top is the hold of the active selects
behind their gate (Mutants). The tops' lines grew by two with the register
port's ``acc_done``. The full link's default draw leaves survivors 12, 16
and 95, and 3.0's 23 is caught. The top's draw 3 catches its survivor 31 of
release 3.2 in ``fec`` at 6.667 ns and meets the bar; every other draw gave
the same survivors as on release 3.2 (cf6e5b0).

Misses
~~~~~~

- With no mutant switched on, a run fails on the mutants model of either
  top, though it passes on the RTL in the sign-off's bench check. The check
  draws a lost reset of a reset synchronizer's second stage and places an OR
  of the reset and the mutant's select in front of the stage's asynchronous
  reset (``core_rst_n | select`` for ``u_core_reset.stage2``), and the model
  acts on the reset only at a later clock edge. On the derivative of release
  3.0 this made the register port acknowledge during a core reset in
  ``reset_cut`` (a trace of the model, Verilator with ``--trace-underscore``,
  showed the stage falling 18 ns after the OR). With the register side's
  ``core_ready`` on a ``jrx_sync_2ff``, the draws of both tops hold the lost
  reset of ``u_core_reset.stage2``, and ``window_e8`` sees ``dac_valid`` and
  the lanes' ``sd_reset`` still at their running values during a core reset.
  Both configurations therefore keep ``jrx_reset_sync`` out of their mutants
  (simulated as written), and the fault ``reset_sync_stage2_not_reset.patch``
  plants the same lost reset in the RTL, where the bench fails on it (both
  products). It stays open as a ``tool:`` row in ``signoff/pending``.
- The derivative's default draw leaves 29 (one constant bit of lane 1's
  decoder logarithm table), and in control logic 93 (the mask load of lane
  1's correction table, as survivor 95 of the full link's default draw on
  2.2) and 107 (lane 1 loses header lock at 15 instead of 16 invalid
  headers). Draw 2 leaves 15 and 22 (the acknowledge synchronizer's first
  stage without reset, and ``core_clk`` inverted at the core reset
  synchronizer) and 94 (a saturation compare of ``FEC_COUNT``); draw 3 leaves
  15 and 17 (lane 0's ``wr_slot`` and the request synchronizer's first stage
  without reset) and 109 (one bit of lane 1's multiblock hold count).
  The survivor runs of 30b7684 (the script of ``make l2-survivor-phases``) catch none of
  them at either period or at any ``reg_clk`` clocking. None of them has a
  better test yet.
- The full link's draw 3 stays under the bar at the lane (25 of 30,
  ``signoff/pending``), and the top's meets it (26 of 30). The survivor runs
  of 30b7684 (the script of ``make survivor-phases``) catch the lane's draw 2
  survivor 0 in one run (``remap`` at 6.667 ns, ``reg_clk`` 500 ppm slow),
  and none of the other survivors.
- The lane partition is judged in the full link's bench alone. The
  derivative's bench has no ``instance`` entry for it.

Project checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full link's project checks run on the derivative as ``l2-`` targets, each
with a bad input that must make it fail:

- ``make l2-scan-shift`` traces the chains in the routed DEF, with each
  lane's chains counted inside its partition. Each chain must end on its own
  scan-out port, every register but the spares must be on a chain, and the
  trace follows each flop's clock through buffers and gates back to its port:
  chains 0 to 9 must reach ``core_clk`` and chain 10 ``reg_clk``. A
  simulation of the routed netlists must then measure each chain's length as
  its shift delay. The self-test swaps the clocks of chains 9 and 10, which
  must fail the trace, and gives chain 10 one flop more in the length table,
  which must fail the shift of that chain alone.
- ``make l2-xcheck`` runs on the RTL, on the RTL top with the synthesized
  lane, and on the routed top with the routed lane. Every output must be
  known from two core cycles into the reset to the end of the run. After the
  reset every select names one of lane slots 16 to 31, the selects must read
  back as written, and with words forced at the lane ports ``dac_data`` must
  stay all zeros, after which the identity map must show the forced words
  (DR-14). The self-test removes the crossbar's rule for missing slots, which
  must give unknown bits on ``dac_data``.
- ``make l2-partition-checks`` holds the one channel to 40 um and each lane's
  mean clock arrival within 2% of the period of the top's own flops at both
  corners. The self-test moves lane 1 41 um east, which must fail the
  channel, and drops the ``core_clk`` net from the slow SPEF, which must fail
  the clock check.
- ``make l2-instance-budgets``, ``l2-model-vs-flat``, their self-tests and
  ``l2-handoff-flat`` are the full link's recipes and bad inputs, run on
  ``u_lane0`` and ``u_lane1``.
- ``make l2-correlation`` compares the derivative's final timing and flat
  timing with its last whole sign-off, and flat setup slacks lowered by 50 ps
  must fail it.
- ``make l2-power`` runs the sign-off's power check at 150 and 133.33 MHz for
  the lane and for the derivative and breaks each down by class. The top's
  total at a grade is its own cells plus two lanes at the lane's figure for
  that grade, and a power folder missing one cell's row must fail.

The forced lane ports of ``l2-xcheck`` are needed because idle lanes give the
crossbar nothing to select, and the identity map's phase shows that the
forced words reach the bus.

Limits
------

- The release edge is found from the latest edge at which the LEMC took the
  offset, so a latency of 6 plus a whole number of extended multiblocks would
  pass the latency check. The predicted release edge, the first-word check and
  the transmitter-to-bus latency bound it instead.
- Of the outcomes at a release point in *Zarasai-JRX interface* (Release),
  a write of ``RELEASE`` at ``t - 1`` or ``t``, a write that changes E at
  ``t - 1`` or ``t``, and a write that enables a lane there are not run. A
  first report at ``O - 2`` to ``O`` is placed for the late lane alone and
  only after the first alignment, not after a lane locks. A lock loss is
  placed only through ``sd_ready``.
- Buffer overrun (``EVENT.OVERRUN``) is not exercised, because no input
  sequence at the ports reaches it. With the RTL as it stands a running
  lane's occupancy stays between 37 and 16E + 35 entries (163 at E = 8),
  where an overrun needs 241; the specification's 173 is the same sum with
  the decision delay at its budget of 44 cycles. ``make formal-occupancy``
  proves the bound for each E held constant and the release guarantee at the
  top, and ``make bench-occupancy`` checks it in the twelve runs. The lane
  proof with E free, which covers a change of E, passed in 32 minutes and
  runs in ``make formal-mutants`` (Buffer occupancy).
- Counter saturation runs only in ``bench-saturation``, outside CI and the
  sign-off runs. The same-edge cases of counts and accesses run in ``fec``.
- A commit or a select write aimed at a copy edge relies on the register
  port's delay, which the run measures from a stop. A delay one edge longer
  than measured would give the same outcomes for both cases.
- No lock time is bounded, since the contract gives none, but one: after
  EoEMB returns to lanes that hold multiblock lock, ``emb_error`` requires
  extended-multiblock lock one extended multiblock after the two whole ones
  that the contract asks for. Elsewhere a lane that locks more slowly than
  the design does now passes as long as the timeouts of the bring-up (3,000
  cycles and more) are met.
- Shift mode is not part of this bench. ``XBAR_SLOTS = 16`` runs only in
  ``bench-xbar16``, outside CI.
- The SerDes model is ideal apart from ``sd_ready``, polarity and the line
  delays. It has no jitter or slips, and keeps sending data during a SerDes
  reset.
- Core reset cuts are tried before each ``core_clk`` edge of a transfer at
  one random point in the half cycle before it, and register reset cuts
  likewise before each ``reg_clk`` edge. Other points in those half cycles,
  and the phase of the two clocks against each other, are not swept here.
  For a core reset they are swept at the register port alone (Register port
  bench).
