Zarasai-JRX design review
=========================

The plan of Zarasai-JRX was reviewed before design work by readers who had no
part in it and worked concrete cases through it: area and pin counts against
the floorplan, budgets across the boundary and the corners, the clock and
power plans, and the design's own hazards. Only faults shown by a failing case
were kept. DR-1 to DR-9 are the first review's cases. R2-1 to R2-6 come from a
second review of the plan with those fixes in it. R3-1 to R3-4 were found while
the specification, the RTL and the layouts were written, and R3-2 changes the
top's floorplan. R3-5 and R3-6 came from the top's timing reports after the
RTL freeze and change the release controller and the register block. R4-1 to
R4-6 are the cases of release 1.2, in which ``EVENT.SYSREF_SEEN`` meets an
access or a reset, each settled in *Zarasai-JRX interface*. R4-1 to R4-3
are also planted as sign-off faults that the bench must catch.

The last column names the testbench run or layout run that exercises each
case. Testbench runs are named as in the testbench, and the layout runs are
recorded in runs/. At commit a7ae919 every testbench run named here passes in
the sign-off bench check of both levels, from a zero start and, in the
gate-level check, from random starts, and the layout runs named reached
sign-off (runs/signoff-1.rst): the partition's regions stay between 63% and
69% density (DR-8), both levels reach detailed routing with no gcell edge over
its adjusted capacity and no router violation (DR-9, R3-2), and the port,
clock, flat timing and per-instance budget checks pass (DR-7). The runs
named for R4-1 to R4-6 passed in the sign-off bench check of release 1.2
at b4208cc, from a zero start. Release 1.4 makes that change part of the RTL
and changes no architecture. Every run named here passes in its sign-off
bench and gate-level checks (runs/signoff-5.rst).

DR-10 to DR-14 come from a review of the two-lane derivative ``jrx_top_l2``
against the released design, by a reader who had no part in its plan and
hunted faults of all three kinds. Every test named for them ran in the
release 3.0 sign-off (runs/signoff-10.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The gearbox kept 65 bits (offsets 0 to 65), so lock fixed the block
       phase. A lane whose pilot ended in the first block of a word spread
       each multiblock over 17 entries. Every syndrome then mixed two
       multiblocks, and the lane's samples landed 4 slots away from the other
       lanes. All four lanes lined up only 1 time in 16.
     - high
     - The gearbox keeps 131 bits and shifts by 0 to 131. Multiblock
       alignment moves the offset by 66 when the pilot ends in the first block
       of a word.
     - ``offsets`` (each lane at its own bit offset, above and below 66),
       ``fec``
   * - DR-2
     - A release did not say which extended multiblock each lane starts from.
       With E = 2 and 10 cycles of skew, a release after a realignment took
       extended multiblock k+1 on lane 0 and k on lane 3, 32 cycles apart. At
       E = 1 with 15 cycles of skew only 1 offset in 16 worked.
     - high
     - Each lane starts from its newest start whose decision is made and
       reports the LEMC phase of that decision. The controller releases only
       when the offset lies in the window, and otherwise flags an alignment
       error.
     - ``window_e1``, ``window_e8``
   * - DR-3
     - A release waited only for ready lanes and the offset. After a core
       reset alone the LEMC restarted when the reset ended, so the output came
       out up to one extended multiblock away from its timing before the
       reset, or later when SYSREF disagreed.
     - high
     - An LEMC-aligned flag, cleared by core reset and set by the first SYSREF
       edge after it whatever the realignment enable holds, is part of the
       release condition and readable as status.
     - ``core_reset``
   * - DR-4
     - A new crossbar map takes five or six register writes of about 125 ns,
       so an extended-multiblock boundary fell between them. After a swap of
       converters 0 and 1, converter 1 played two channels for one extended
       multiblock.
     - medium
     - Shadow selects inside the crossbar and a commit bit written last. All
       selects change at the next extended-multiblock boundary of the output,
       and the bit then clears.
     - ``remap``
   * - DR-5
     - A core reset alone cleared the read data and the acknowledge while the
       acknowledge was in the register side's synchronizer, so ``reg_ack``
       could complete a read with zero or mixed bits. A register reset alone
       cleared address and data while the request was in the core's
       synchronizer, so the core could write mixed data to a mixed address.
     - high
     - The holding registers have no reset. The specification states what each
       reset does to a transfer that it cuts, and the register side accepts no
       request while the core is in reset.
     - ``reset_cut``, ``core_reset``, ``reg_reset``; the register port's own
       bench (``make reg-port-bench``), with the core reset reaching the
       register side late and reaching ``u_req_sync`` or the register that
       is read before or after the rest of the core side; the reset reach of
       both routed tops (``make reset-reach``, ``make l2-reset-reach``)
   * - DR-6
     - The priming read of the entry before the start needed a command at
       cycle -2 that the lane never received. Priming at cycle 1 instead made
       the latency exactly 7, with no room left for a second bus station.
     - medium
     - An armed lane reads the entry before its start every cycle, so the
       first released word is descrambled correctly and the latency stays at
       6 cycles.
     - first released word checked in every run, after reset in
       ``core_reset`` and after realignment in ``realign``
   * - DR-7
     - The SerDes side's 2.35 ns was split between partition and top without
       a reference point. With the clock entering at the north, a lane's
       ``sd_reset`` left about 1.3 ns after the top's clock and missed by up to
       0.75 ns when that delay was charged to the port.
     - medium
     - Budgets count from the mean clock arrival at each level's registers,
       port registers sit within the skew limit of that mean, and the top's
       tree delivers each partition's clock pin early by the partition's
       insertion delay. The ``out_`` output budget dropped to 4.5 ns.
     - lane placement run and top placement run (port budgets, insertion
       delay and skew across levels), then flat timing
   * - DR-8
     - The 930 by 1,030 um partition put the gearbox, locks, syndrome unit,
       decoder and correction table in a south region of 190 to 230 um, about
       248,000 um2 of cells in 214,000 um2, while the bands and columns stayed
       nearly empty.
     - high
     - The decoder and the correction table moved to band B (now about
       130 um) and the syndrome unit to the columns beside SRAM 3. Every
       region is sized for at most 70% local density, with 10 um halos set in
       the floorplan.
     - lane placement run (density by region, global-route overflow)
   * - DR-9
     - A 230 um strip gave about 958 east-west tracks on Metal3 and Metal5 at
       the crossbar's centre line, where at least 512 nets cross before local
       wiring, a load of 56 to 75% over about 1.8 mm.
     - medium
     - The strip is about 300 um (top about 3,900 by 1,370 um), and the
       shadow selects sit inside the crossbar.
     - top placement run (congestion map, global-route overflow)
   * - R2-1
     - Writing E after the first SYSREF edge left the LEMC counting at a phase
       that depended on when E was written, so the output timing did too.
     - high
     - Any write that changes E clears the aligned flag, stops the output and
       arms a new release.
     - ``realign``
   * - R2-2
     - Decision phases alone cannot show which lane is early, since they wrap
       every extended multiblock. Lanes could therefore be released one
       extended multiblock apart.
     - high
     - A programmed reference phase R. Phases and the offset are counted from
       R modulo 16E, which fixes the order of the lanes.
     - ``window_e1``, ``window_e8``
   * - R2-3
     - A lane enabled while the output ran was never released, yet
       ``dac_valid`` stayed high. A lane disabled and enabled again played out
       old samples.
     - high
     - A disabled lane is held in reset, and every change of a lane enable
       stops the output and arms a new release.
     - ``lanes``
   * - R2-4
     - SYSREF high when a reset ended was taken as an edge and misaligned the
       LEMC.
     - high
     - The SYSREF sampling and edge registers reset to 1, so SYSREF must be
       seen low before an edge counts.
     - ``core_reset``
   * - R2-5
     - A crossbar commit never completed while the output was stopped, so
       software polling the bit waited forever.
     - medium
     - While the output is stopped a commit takes effect at once, and so does
       one that is pending when the output stops.
     - ``remap``
   * - R2-6
     - One corrupted EoEMB bit before the release misaligned a lane for good.
     - high
     - Extended-multiblock lock needs EoEMB to recur every E multiblocks, and
       to be absent between, over two extended multiblocks. The check goes on
       after the release, and repeated mismatches count as loss of lock.
     - ``emb_error``
   * - R3-1
     - The plan's skew figure for E = 8 (about 170 blocks) counted the lane
       skew twice. The release window already ends before the early lane's
       next decision, so the early lane's wait includes the skew. Worst
       occupancy is D + 16E + 1 entries (173 at E = 8) of 256, and the window
       alone bounds the skew to 16E - 2 cycles.
     - low
     - The specification derives the skew from the window and the buffer
       budget from the occupancy.
     - ``window_e8`` at a phase spread of 16E - 2
   * - R3-2
     - With the crossbar packed at the centre of the strip, the top's global
       route overflowed 108,916 gcell edges (16.5% of the die over
       capacity). Centred with trunks it still overflowed 3,141.
     - medium
     - The crossbar is split into one column per converter under its own
       pins, and each lane's bus station sits over that lane's pins, with
       trunks from the stations to the columns. 9 edges stay one track over
       their adjusted capacity, and the router finished clean.
     - top placement and routing runs (runs/top-place-1.rst,
       runs/top-route-1.rst)
   * - R3-3
     - A lane disabled since power-up has its clock stopped, so its
       registers never saw a reset edge in simulation: ``laneN_sd_reset``
       read 0 and lock bits and FEC counts appeared for lanes never enabled.
     - medium
     - Every lane clock runs while the core reset is asserted, and the
       SerDes reset request is stored active low.
     - every testbench run; the random-start runs of the testbench
   * - R3-4
     - A decision phase measured against the free-running LEMC before the
       first SYSREF edge stayed valid after it, so the first release could
       check the window against a stale phase.
     - medium
     - A decision phase becomes invalid whenever SYSREF loads the LEMC.
     - ``core_reset``, ``window_e1``, ``window_e8``
   * - R3-5
     - The window check, from the four decision phases through the compares
       to the rel_run copies, took 27 logic levels and long wires, and the
       top's sign-off gave it +0.026 ns.
     - medium
     - The check, the phases' validity and the release point are registered
       in the cycle before the last; a lane's first report in the last two
       cycles defers the release by one extended multiblock, and a report
       that repeats a valid phase changes nothing.
     - ``window_e1``, ``window_e8``, ``lanes``, ``realign``; top-route-3
   * - R3-6
     - One register of E fed the LEMC, the release controller, the crossbar
       and all four lanes, and its fanout tree to the lanes drew the window
       check's logic 1.5 mm from the release controller.
     - low
     - Each lane reads a copy of E of its own, loaded on the same write and
       placed at that lane's station.
     - ``core_reset``, ``window_e1``, ``window_e8``, ``emb_error``;
       top-route-3
   * - R4-1
     - A SYSREF edge accepted at the edge of a write of 1 to
       ``SYSREF_SEEN`` was lost where the write won. Software that reads the
       bit and writes back what it read then missed that edge and took SYSREF
       as stopped.
     - medium
     - The set wins, as for every other event bit, so the bit stays set.
     - ``realign``: a write of 1 aimed at the edge of a set leaves the bit
       set, and one aimed at the edge after clears it
   * - R4-2
     - A detector for the bit that resets to 0 took SYSREF high at the end of
       a core reset as an edge.
     - medium
     - The bit is set by the accepted edge that loads the LEMC, whose sampling
       registers reset to 1, so SYSREF must be sampled low first.
     - ``core_reset``: the bit is clear while SYSREF stays high after the
       reset and after it falls
   * - R4-3
     - The edge accepted at the edge after a write that changes E is ignored
       by the LEMC and sets no other event. A bit set from the LEMC's edge
       classes missed it.
     - low
     - Every accepted edge sets the bit, whatever the LEMC does with it.
     - ``realign``: the edge accepted 1 edge after a write of E sets the bit
       alone
   * - R4-4
     - A read at the edge of a set could return either value, so software
       could not tell whether a read and a write-back had cleared that edge.
     - low
     - A read returns the value from before the set, and the next read sees
       it.
     - ``realign``: an aimed read at the edge of a set finds the bit clear,
       the next read and a read one edge later find it set
   * - R4-5
     - An event bit cleared by a register reset alone lost a SYSREF edge
       while the link ran.
     - medium
     - The bit lives in the core domain, and only core reset clears it.
     - ``reg_reset``: the bit read set before the register resets in
       mid-traffic is still set after them, with SYSREF off
   * - R4-6
     - A bit kept through a core reset reported an edge from before the reset
       as SYSREF arriving after it.
     - low
     - Core reset clears the bit with every other register.
     - ``core_reset``: the bit read set before a core reset in mid-traffic is
       clear after it
   * - DR-10
     - "16 slots" read as the full link's ``XBAR_SLOTS = 16``, its
       converter-pair mode. An identity write of 0x03020100 to ``XBAR_SEL`` 0
       then reads back 0x02020000, converter 0 sample 1 plays lane slot 0,
       and writes to ``XBAR_SEL`` 1 are lost.
     - high
     - The shared units take a lane-count parameter apart from
       ``XBAR_SLOTS``, which keeps its meaning, and every output slot of the
       derivative has a select of its own.
     - The derivative's bench (``signoff run signoff/jrx_top_l2.toml --only
       bench``): a ``remap`` run with the identity map and a full permutation
       of the 16 output slots, read back and checked on ``dac_data``, passes
       at 6.667 and 7.5 ns (runs/signoff-10.rst), and the patch
       ``xbar_select_low_bit_lost.patch`` fails it. The full link's pair
       mode stays in ``make bench-xbar16``.
   * - DR-11
     - The locked throughput minimum of 34.13 Gb/s is the 7.5 ns figure, and
       sign-off runs the bench at 6.667 ns. A release path that dropped one
       cycle in 16 would give 36.0 Gb/s and pass.
     - medium
     - The bench fails a run on any cycle without ``dac_valid`` between a
       release and the next stop. The derivative's sign-off holds the
       throughput to 38.39 Gb/s at 6.667 ns, and the bench at 7.5 ns to
       34.13 Gb/s.
     - The planted stall ``release_valid_stall.patch`` fails all twelve runs
       of both products (sign-off faults), and ``workload`` gives 38.398 Gb/s
       at 6.667 ns and 34.133 Gb/s at 7.5 ns (runs/signoff-10.rst).
   * - DR-12
     - About 1,875 by 1,243 um is 2,330,625 um2, over the locked 2,330,000.
       On 3.78 um rows the die is at most 1,239.84 um high, so the strip is
       at most 269 um (the full link's is 303 um). The west pins were not
       counted: at the full link's 2.10 um its 125 pins with 20 chains need
       262.5 um, which leaves the strip no room to come down to what its
       tracks need.
     - medium
     - An outline of at most 1,874.40 by 1,239.84 um and a strip of at most
       269 um. The west pins and their pitch are counted, the top's chains
       follow from them (three, 107 west pins), and pins may stand beside
       lane 0. The crossbar is one column per converter under its pins, as
       R3-2 has it for the full link.
     - runs/floorplan-l2-1.rst: 1,874.40 by 1,202.04 um (2,253,104 um2),
       a strip of 230 um that keeps the 107 west pins at 2.10 um, the strip
       31.9% filled after placement and no gcell edge over its capacity at
       the final global route; the sign-off goal ``die_area_um2`` passes
       (runs/signoff-10.rst).
   * - DR-13
     - ``jrx_top`` could not stay as released once the units that fixed
       four lanes (``lane_en[3:0]``, ``rel_run[3:0]``, ``lane_slots[511:0]``)
       took a parameter. Unless synthesis gave the same netlist, 2.2's
       routed DEF no longer followed from the RTL, and a new layout had to
       hold top setup at +0.038 ns, the partition clocks at -105 ps against
       133 and 189.34 mW against 190.
     - high
     - The parameter is written so that the four-lane build elaborates to
       the same names. ``jrx_top`` is built first and compared with 2.2. If
       it differs, its RTL is proved equal to 2.2's at the ports in both
       modes and the top is laid out again with every figure of 2.2 held.
     - ``make top-synth`` on 3b96577: the ``jrx_top`` netlist is byte-equal
       to 2.2's (sha256 a28fdb20). ``make signoff`` on a clean checkout of
       3abefe6 routes the lane and the full link to 2.2's DEFs, sha256
       5415ab07 and db8306a5 (runs/signoff-10.rst), so no proof or new
       layout is needed.
   * - DR-14
     - A select that names lane slot 16 to 31 was undefined on the
       derivative. If its fifth bit read 0, the full link's remap test (the
       reset map XOR 0x18) made converter 0 play converter 2's samples,
       where the full link with lanes 2 and 3 disabled plays zeros. A 5-bit
       index into the 256-bit lane bus gives X in the RTL and arbitrary
       values in the netlist.
     - medium
     - A select keeps its five bits and reads back as written, and one that
       names slot 16 to 31 plays zeros, as a disabled lane's slot does in
       the full link. *Zarasai-JRX interface* (Two-lane derivative), the
       reference model and the RTL (3b96577) say so.
     - The derivative's bench with selects naming slots 16 to 31 (zeros on
       ``dac_data``, read back as written), and the four-state run of
       ``make l2-xcheck`` on the RTL and the netlists with every select at
       such a slot after the reset, both passing (runs/signoff-10.rst); the
       patch ``xbar_missing_slot_wraps.patch`` fails the bench.
