signoff-9: one make signoff from a clean checkout of 2ffd751 (release 2.2)
==========================================================================

``make signoff`` ran on a fresh clone of commit 2ffd751 beside the locked
limits, with an empty ``build/``, and ended after 2,752 s (45.9 minutes) with exit status
0. It built both levels, signed off the lane and the top with the testbench
at 6.667 ns, and ran the project's checks, flat timing at 6.667 and 7.5 ns,
the bench at 7.5 ns (``bench-133``), the twelve runs at both periods across
the register clock (``bench-phases``), the aim self-test, the partition's
views against flat, ``make correlation`` and ``make formal-power``. Every
part passed. The report lines are in runs/signoff/, the figures in
runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    aimed-phases: every case aimed at every period, 264 runs passed
    bench-aim-selftest: 4 runs at 2 periods failed on the aim check
    formal-power: 4 proofs passed and 4 self-tests failed as they must

Release 2.2 lays both levels out again. The routed DEFs::

    5415ab07...  build/jrx_lane/final/jrx_lane.def
    db8306a5...  build/jrx_top/final/jrx_top.def

Both are equal to the DEFs of the development build of the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane, 2.1
     - jrx_lane, 2.2
     - top, 2.1
     - top, 2.2
   * - Setup slack, slow, max RC (ns)
     - +0.095
     - +0.012
     - +0.183
     - +0.038
   * - Hold slack, fast, min RC (ns)
     - +0.061
     - +0.049
     - +0.094
     - +0.090
   * - Power at the workload, 6.667 ns (mW)
     - 41.869
     - 37.546
     - 209.80
     - 189.34
   * - Port registers from the mean (ps)
     - 84
     - 423
     - 46
     - 67
   * - Synthesized / placed cells
     - 9,191 / 11,389
     - 8,343 / 10,906
     - 21,254 / 29,067
     - 21,712 / 29,241
   * - Standard-cell area (um2)
     - 205,591
     - 204,866
     - 407,055
     - 405,912
   * - Throughput, release latency, spread
     - 76.796 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
   * - Lines, branches
     - 424 of 424, 166 of 166
     - 434 of 434, 170 of 170
     - 696 of 696, 278 of 278
     - 716 of 716, 284 of 285
   * - Mutants, default draw
     - 30/30, 20/20
     - 30/30, 18/20 (survivors 99, 107)
     - 28/30, 20/20 (survivors 12, 23)
     - 27/30, 19/20 (survivors 12, 16, 23, 95)

The project's checks gave flat timing at 6.667 ns with setup +0.074 ns and
hold +0.049 ns, and at 7.5 ns +0.907 ns and +0.049 ns, in both modes; the
budgets in all four instances with a smallest margin of +0.115 ns and lane
output loads of at most 15.8 fF; the partition's views never kinder than
flat and at most 0.007 ns more pessimistic; the partition at 51.04%
(50.65% without its spare cells), 288 port cells within 20.5 um, channels
of 39.84 um and partition clocks from -105 to +27 ps of the top's mean;
scan shift through the 20 chains of the top and the 4 of the partition; no
unknown control output after reset; and the correlation of the flow with
sign-off within 3 ps at the lane and 18 ps at the top. ``bench-133`` passed
all twelve runs at 7.5 ns on both levels (68.267 Gb/s, latency 6, spread 0,
coverage as at 6.667 ns).

``make formal-power`` took 859 s in all: the table 9 s, the read path
11 s, the stations with the crossbar at 32 slots 312 s and at 16 slots
194 s, each with its self-test failing as it must (6, 3, 186 and 138 s).

What moved and why is in *power-2*. Not run by ``make signoff``: the mutant
draws 2 and 3 and ``survivor-phases`` (development runs on 2371d6e), the
mutant proofs (``formal-mutants``, ``formal-power-mutants``), the power at
133.33 MHz and the power breakdown, which follow below from the same build.

After the run
-------------

On the same build: ``make handoff`` and ``make handoff-flat`` passed at both
grades (``SPEED_GRADE=133`` for the second of each), and flat timing from
the hand-off alone gave the figures above (setup +0.074 ns and +0.907 ns,
hold +0.049 ns); the power check at 133.33 MHz (``-D grade=133 -D
period=7.5 --only power``) gave the lane 34.513 mW and the top's own cells
35.379 mW, the top 173.43 mW with its lanes.
