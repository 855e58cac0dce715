bench-phases-1: the testbench at both speed grades and across the register clock
=================================================================================

Release 2.0 closed the layout at 6.667 ns but kept the sign-off bench at
7.5 ns, because the runs ``realign`` and ``remap`` aimed register requests by
the 8-to-3 edge ratio of 7.5 ns to the 20 ns ``reg_clk``. With ``core_clk``
at 6.667 ns they failed on their own scheduling (runs/grade-150-1.rst)::

    ERROR at 54003.300 ns: testbench: the SYSREF edge agrees with the LEMC
    BENCH FAIL: 6 errors in test realign
    BENCH FAIL: 333 errors in test remap

The other ten runs passed, but every run that aims a request (``fec``,
``lanes`` as well) held one fixed phase of the two clocks, so the crossing
cases were never tried at another phase. Release 2.1 changes the testbench,
the design files' clock period and the make targets that run the bench. No
RTL, constraint, flow script or limit changed.

Cause and fix
-------------

The old ``request_at`` waited for a core edge that was a multiple of 8 and
then submitted the request, which the register driver raised at the next
falling edge of ``reg_clk``. At 7.5 ns against 20 ns those edges repeat
their phase, so the access came a fixed number of edges after the request
edge. At 6.667 ns the phase after 8 core edges is another one, and the
access landed on other edges than the ones the tests had chosen.

The bench now records the time of every rising edge of both clocks and plans
each aimed request from the ``reg_clk`` edge P that will sample ``reg_req``
high. The request edge R is the last core edge before P, and a P within 5%
of a core period of a core edge is never used. After the request the bench
checks from the recorded times that P sampled it and that R is the last core
edge before P, and fails as ``testbench: aimed request`` otherwise. Tests
that need an exact position choose among the request edges that exist.
Each clock now runs in whole-picosecond half periods, because
``#(6.667 / 2)`` rounded to 3.334 ns and ran the core at 6.668 ns
(``workload`` 76.785 Gb/s, now 76.796 Gb/s). ``+reg_phase`` and ``+reg_ppm``
move ``reg_clk``.

Two faults of the bench showed up on the way. A periodic SYSREF pulse in the
8 edges after a core reset aligned the LEMC during a write of E in
``window_e8`` at 7.5 ns with ``+reg_ppm=500``, and ``first_report`` now turns
SYSREF off before the reset. And with the sign-off's ``reg_clk`` at
6.667 ns the edge P stays within the 5% margin for about 9 us at a time, so
``enable_at_pilot``, which forced its first pilot before it looked for a
request edge, enabled the lanes after the pilot. The pilot is now placed
from the chosen request edge, and the run fails when the enable comes less
than 8 multiblocks before it.

The diff against 2.0
--------------------

``tb/jrx_top_tb.sv`` against 7a5e56e, hunk by hunk (lines of 2.0). No check
was removed, and no bound was widened or made to depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - 2.0 line
     - Where
     - Change and reason
   * - 28
     - clock declarations
     - whole-picosecond periods and half periods of both clocks, reg_clk's
       first edge, ``reg_phase``, ``reg_ppm``: exact 6.667 ns and a movable
       ``reg_clk``
   * - 115
     - SerDes model declarations
     - restart of the ``sd_ready`` pattern for ``short_ready_windows``, and
       the multiblock of the forced first pilot
   * - 178
     - new declarations
     - ring of core edge times, last ``reg_clk`` edge, aim state and
       ``+aim_slip``: the data that plans and checks aimed requests
   * - 187
     - arithmetic
     - ``ceil_div`` and ``now_ps``, which reads ``$realtime`` through a
       variable because Verilator drops its fraction when it is scaled in
       one expression
   * - 199
     - LEMC prediction
     - records each core edge's time and runs the aim check at the first
       core edge after the sample
   * - 290
     - new aimed request check
     - finds the ``reg_clk`` edge that first sampled ``reg_req`` high, prints
       ``NOTE  aimed CASE phase F``, and fails if it is not the planned P,
       the last core edge before it is not R, or it lies in the 5% margin
   * - 313
     - ``drive_lanes``
     - applies the restart of the ``sd_ready`` pattern
   * - 519
     - ``event_access`` comment
     - "aimed" for "aligned"
   * - 634
     - AIMED REQUESTS (was ALIGNED REQUESTS)
     - ``request_sample``, ``is_request_edge``, ``next_request_edge``,
       ``aimed_point`` and ``request_at(R, CASE)`` replace the 8-edge repeat;
       ``request_at`` fails where R has no usable P or is past, and with
       ``+aim_slip`` plans P a ``reg_clk`` cycle late
   * - 1271
     - ``counts_against_accesses``
     - resets the request's lead on the count before the trials
   * - 1338
     - ``count_trial``
     - takes the first multiblock (up to 512 ahead) that puts a request edge
       at the place less a lead of 0 to 7 edges fixed by the first trial,
       instead of rounding the request down to a multiple of 8, so every
       trial keeps its position against the count
   * - 1626
     - ``first_report``
     - SYSREF off before the core reset instead of 8 edges after it: a pulse
       in between aligned the LEMC during the write of E
   * - 2041, 2061
     - ``test_realign``, writes of E against SYSREF
     - each trial takes the next request edge whose SYSREF edge disagrees
       with the LEMC (the old failure stays where none is found within 16),
       and prints the learned delay
   * - 2115, 2163, 2179
     - ``seen_against_accesses``, ``lane_write_at_points`` comments and call
     - "aimed" for "aligned", and the case name
   * - 2209, 2239
     - ``lane_write_at_points``
     - the offset nearest the middle of the window is chosen among those with
       a point, in the next 64 extended multiblocks, whose access can be
       aimed, and ``RELEASE`` is written one extended multiblock before that
       point; the old ``% 8`` test held at 7.5 ns only
   * - 2455 to 2534
     - ``commits_at_copy_edges``
     - the offset and each point are chosen so that the copy edge falls on an
       aimed access, and each request names its case
   * - 2639
     - ``test_lanes``, lane 3's enable
     - case name, and prints the learned delay
   * - 2705, 2746
     - ``test_lanes``
     - the read 28 edges after ``sd_ready`` rises names its case;
       ``short_ready_windows`` gets the access delay; prints the delay of
       ``lane0_sd_reset``
   * - 2759
     - ``short_ready_windows``
     - each of the 33 reads takes the first request edge whose access meets
       an edge of the pattern not met yet, and where none of 100 does (at
       6.667 ns the request edges keep one residue modulo 3) the pattern
       starts again one edge later, just after its two low edges, so no high
       run exceeds 31 edges; replaces reads 40 edges apart
   * - 2790 to 2835
     - ``enable_at_pilot``, ``place_first_pilot``, ``enable_alike``
     - the forcing of the first pilot moves unchanged into
       ``place_first_pilot``, which ``enable_alike`` calls 40 edges before
       its chosen request edge, and the run fails when the lanes are enabled
       less than 8 multiblocks before the pilot
   * - 3054, 3077
     - ``test_emb_error``, new ``wrong_eoemb_after_lock``
     - EoEMB left out until every lane holds multiblock lock, then sent
       again, and an extra EoEMB in every other extended multiblock from the
       first and from the second after lock; lock must come two extended
       multiblocks after EoEMB returns and hold, with no event and an equal
       latency
   * - 3204
     - CLOCKS
     - ``set_clocks`` reads ``+period_ns``, ``+reg_ppm`` and ``+reg_phase``;
       both clock processes run from its half periods
   * - 3250
     - ``finish_run``
     - fails on an aimed request that was never sampled, and with
       ``+reg_ppm`` prints how far the phase walked
   * - 3265 to 3337
     - main
     - calls ``set_clocks``, reads ``+aim_slip``, starts the new state, and
       gives both actual periods and the clocking in the first line

``tb/bench.mk`` gains ``bench-133``, ``bench-phases``,
``bench-aim-selftest`` and ``survivor-phases``, with
``scripts/aimed_phases.tcl`` and ``scripts/survivor_phases.sh``. The design
files give ``core_clk`` 6.667 ns, and the sign-off configurations take the
design file from a variable so that ``bench-133`` can hand them a copy at
7.5 ns.

Both grades
-----------

On 33a8fc6 (development build; ``make ci-function`` and ``make bench-133``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 at 7.5 ns
     - 2.0 at 6.667 ns
     - 2.1 at 6.667 ns
     - 2.1 at 7.5 ns
   * - Runs passing
     - 12
     - 10
     - 12
     - 12
   * - ``workload`` throughput
     - 68.267 Gb/s
     - 76.785 Gb/s
     - 76.796 Gb/s
     - 68.267 Gb/s
   * - Release latency on every lane, spread
     - 6, 0
     - 6, 0
     - 6, 0
     - 6, 0
   * - Releases on lanes 0 to 3
     - 
     - 
     - 64, 63, 64, 59
     - 64, 63, 64, 59
   * - Lines, branches (top; lane)
     - 100%, 100%; 100%, 100%
     - not run
     - 696 of 696, 278 of 278; 424 of 424, 166 of 166
     - the same

The learned delays are the same at both periods and in every clocking: the
write of E, ``LANE_EN`` and ``XBAR_COMMIT`` 3 edges after R, and
``lane0_sd_reset`` falling 6 edges after R. The gate-level check of the
sign-off runs the twelve runs on the synthesized and routed netlists at
6.667 ns, and the three planted faults of ``SYSREF_SEEN`` still fail the
bench there (``signoff run --only gatesim,faults``, both passed).

Register clock
--------------

``make bench-phases`` passed all 264 runs, and ``scripts/aimed_phases.tcl``
counted the aimed requests (the table is in *Zarasai-JRX verification*,
Speed grades). Every case is hit at all eight eighths of the core period at
6.667 ns. At 7.5 ns ``link_write`` and ``event_access`` are hit at 4 eighths
and ``lane_enable`` at 6, because each takes the first usable request edge
and 7.5 ns against 20 ns repeats its phases every three ``reg_clk`` cycles.
At 500 ppm the phase walked 1.7 to 6.7 core periods in a run. The
``sd_ready`` pattern of ``short_ready_windows`` had to start again at most
twice, at 6.667 ns only. The runs with transfers cut by resets
(``core_reset``, ``reg_reset``, ``reset_cut``) place their cuts from the rise
of ``reg_req`` and passed in every clocking.

``make bench-aim-selftest``: ``fec``, ``realign``, ``remap`` and ``lanes``
with ``+aim_slip=1`` failed at both periods, each on ``testbench: aimed
request``. ``scripts/aimed_phases.tcl`` was seen to fail on a log with an
unparsed line, a case aimed in no run and a walk of 0.5 core periods, and
``scripts/survivor_phases.sh`` reported a mutant of the default draw that
the check catches as caught when its report listed it as a survivor.

Mutants
-------

The draws on 33a8fc6 with the bench at 6.667 ns, against 2.0 (the same RTL
with the bench at 7.5 ns):

.. list-table::
   :header-rows: 1

   * - Level and draw
     - 2.0
     - 2.1
     - Survivors in 2.1
   * - top, default
     - 28/30, 20/20
     - 28/30, 20/20
     - 12, 23
   * - top, draw 2
     - 28/30, 19/20
     - 28/30, 19/20
     - 15, 21, 95
   * - top, draw 3
     - 25/30, 19/20
     - 25/30, 19/20
     - 10, 17, 18, 22, 25, 104
   * - lane, default
     - 30/30, 20/20
     - 30/30, 20/20
     -
   * - lane, draw 2
     - 29/30, 19/20
     - 29/30, 19/20
     - 7, 90
   * - lane, draw 3
     - 25/30, 17/20
     - 25/30, 17/20
     - 0, 2, 10, 11, 26, 98, 99, 100

Before the last bench change the top's draw 2 fell to 27/30 and 18/20 at
6.667 ns: 9 and 105 survived. ``survivor-phases`` showed 105 caught in
every clocking at both periods but the sign-off's own at 6.667 ns, and 9
caught at 7.5 ns only. The causes were the first pilot placed before the
enable (above) and an extended-multiblock pattern in ``emb_error`` that
put a wrong EoEMB in the second extended multiblock after lock only by the
chance of where its switch fell at 7.5 ns. The new ``emb_error`` step and
the pilot placement catch both in all 22 pairs of period and clocking.

``make survivor-phases`` then ran the 21 survivors of the six checks above
through the twelve runs at both periods and eleven clockings each, after the
design passed all 264 runs in every build. None of them was caught, so the
rows ``mutants-draw3`` and ``mutants-survivors`` stay in ``signoff/pending``
with their reasons, now taken with the bench at 6.667 ns.

Not checked, and weaknesses
---------------------------

- The aim check proves the bench's own planning. That the access falls a
  fixed number of edges after R at every phase is a reading of the register
  port (*Zarasai-JRX verification*, Readings of the interface), which the
  outcome checks then hold at every phase.
- Cases reached at fewer than eight eighths at 7.5 ns, as above.
- At +500 ppm the 60 ns reset of the specification is 0.05% shorter than
  three ``reg_clk`` cycles, and the runs passed with it.
- The LEMC prediction clears its aligned flag when a write of E is sent, so
  a SYSREF edge accepted during the write marks it aligned again, while the
  design clears ``LEMC_ALIGNED`` at the write's edge. ``first_report`` was
  moved clear of it; ``start_link`` after a core reset keeps an 8-edge
  window with periodic SYSREF on, which no run has hit.
- The catch of 105 rests on back-to-back ``STATUS`` reads 27 edges apart
  against a lock difference of 32 edges at 6.667 ns, so a slower register
  port would make it depend on phase again.
- With the sign-off's ``reg_clk`` at 6.667 ns, aimed requests can wait about
  9 us for a usable edge, which costs run time only.
- Verilator and the four-state simulator number core edges one apart, so
  their phase counts differ by a few requests in some cases.
