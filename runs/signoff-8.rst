signoff-8: one make signoff from a clean checkout of b6c84fd (release 2.1)
==========================================================================

``make signoff`` ran on a fresh clone of commit b6c84fd beside the locked
limits, with an empty ``build/``, and ended after 1,769 s (29.5 minutes)
with exit status 0. It built both levels, signed off the lane and the top
with the testbench at 6.667 ns, and ran the project's checks, flat timing at
6.667 and 7.5 ns, the bench at 7.5 ns (``bench-133``), the twelve runs at
both periods across the register clock (``bench-phases``), the aim
self-test, the partition's views against flat and ``make correlation``.
Every part passed. The report lines are in runs/signoff/, the figures in
runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    aimed-phases: every case aimed at every period, 264 runs passed
    bench-aim-selftest: 4 runs at 2 periods failed on the aim check

Release 2.1 changes no RTL, constraint or flow script, and the routed DEFs
equal those of release 2.0 (runs/signoff-7.rst) to the byte::

    5d06f082...  build/jrx_lane/final/jrx_lane.def
    cc8a379d...  build/jrx_top/final/jrx_top.def

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane, 2.0
     - jrx_lane, 2.1
     - top, 2.0
     - top, 2.1
   * - Setup slack, slow, max RC (ns)
     - +0.095
     - +0.095
     - +0.183
     - +0.183
   * - Hold slack, fast, min RC (ns)
     - +0.061
     - +0.061
     - +0.094
     - +0.094
   * - Power at the workload, 6.667 ns (mW)
     - 41.866
     - 41.869
     - 209.79
     - 209.80
   * - Bench period in the sign-off
     - 7.5 ns
     - 6.667 ns
     - 7.5 ns
     - 6.667 ns
   * - Throughput, release latency, spread
     - 68.267 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
   * - Lines, branches
     - 100%, 100%
     - 424 of 424, 166 of 166
     - 100%, 100%
     - 696 of 696, 278 of 278
   * - Mutants, default draw
     - 30/30, 20/20
     - 30/30, 20/20
     - 28/30, 20/20
     - 28/30, 20/20 (survivors 12, 23)

Every other figure of runs/signoff.csv is the number of 2.0. The power moved
by 3 and 13 uW because the workload's clock is now exactly 6.667 ns, where
2.0's bench rounded it to 6.668 ns. The gate-level check ran the twelve runs
at 6.667 ns on both netlists of each level from its random and all-ones
starts, and the top's three planted faults of ``SYSREF_SEEN`` failed the
bench at 6.667 ns.

``bench-133`` ran the design, bench and coverage checks of both levels with
the design files' ``core_clk`` at 7.5 ns: all twelve runs passed, 68.267
Gb/s, latency 6 on every lane, spread 0, and coverage 100% of lines and
branches at both levels. ``bench-phases`` passed its 264 runs with the phase
counts of *Zarasai-JRX verification* (Speed grades), equal to those of the
development run (runs/bench-phases-1.rst).

Project checks of the run, as in 2.0:

.. code-block:: text

    flat func slow setup: WNS 0.183 ns, TNS 0.000 ns
    flat func fast hold: WNS 0.082 ns, TNS 0.000 ns
    flat func slow setup: WNS 1.016 ns, TNS 0.000 ns       (SPEED_GRADE=133)
    flat func fast hold: WNS 0.082 ns, TNS 0.000 ns        (SPEED_GRADE=133)
    SCAN SHIFT PASS: 20 chains, 717 shift cycles
    SCAN SHIFT PASS: 4 chains, 610 shift cycles
    utilization: 51.22% with 96 spare cells of 1575 um2, 50.83% without them
    channels: 3 channels of at most 40 um
    clock levels: every partition's mean within 0.133 ns of the top's at both corners
    port cells: 288 ports, each meeting one cell, the farthest 20.50 um away (out_data[21]), limit 30 um
    budgets func slow loads: 564 lane outputs, 0 over the load of their row
    instance budgets selftest: PASS, all six bad inputs fail
    model flat func slow: PASS
    correlation jrx_lane: PASS, every difference within 20 ps or listed (largest without a listed cause 0.003 ns)
    correlation jrx_top: PASS, every difference within 20 ps or listed (largest without a listed cause 0.017 ns)

Not run here: ``make handoff`` (the layout, views and budgets are those of
2.0, whose hand-off runs are in runs/signoff-7.rst), ``make mutant-draws``
and ``make survivor-phases``, which run outside ``make signoff`` and are
recorded for the same bench in runs/bench-phases-1.rst, the power at
7.5 ns, and metal fill. The open rows of ``signoff/pending`` are unchanged
in substance.
