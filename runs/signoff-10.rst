signoff-10: one make signoff from a clean checkout of 3abefe6 (release 3.0)
===========================================================================

``make signoff`` ran on a fresh clone of commit 3abefe6 beside the locked
limits, with an empty ``build/``, and ended after 3,647 s (60.8 minutes)
with exit status 0. It built the lane, the full link and the two-lane
derivative, signed off all three with the testbench at 6.667 ns, and ran the
project's checks of both products, flat timing at 6.667 and 7.5 ns, the
benches at 7.5 ns and across the register clock, the aim self-test, the
partition's views against flat, the correlations, ``make formal-power`` and
the derivative's power at both grades. Every part passed. The report lines
are in runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS jrx_top_l2: 31 passed; not applicable: frozen, rebuilt, record
    aimed-phases: every case aimed at every period, 264 runs passed          (full link)
    aimed-phases: every case aimed at every period, 264 runs passed          (derivative)
    bench-aim-selftest: 4 runs at 2 periods failed on the aim check
    l2-bench-133: 34.133 Gb/s at 7.5 ns against the limit of 34.13
    formal-power: 4 proofs passed and 4 self-tests failed as they must

The lane and the full link are not laid out again. Their routed DEFs equal
release 2.2's (runs/signoff-9.rst), and the derivative's equals the DEF of
its development build (runs/floorplan-l2-1.rst)::

    5415ab07...  build/jrx_lane/final/jrx_lane.def
    db8306a5...  build/jrx_top/final/jrx_top.def
    52a6c90f...  build/jrx_top_l2/final/jrx_top_l2.def

So the lane's and the full link's sign-off figures are 2.2's to the last
digit, and the full link's RTL needs no proof against 2.2's (DR-13).

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane
     - jrx_top
     - jrx_top_l2
   * - Setup slack, slow, max RC, func / shift (ns)
     - +0.012 / +17.979
     - +0.038 / +1.082
     - +0.242 / +2.308
   * - Hold slack, fast, min RC (ns)
     - +0.049
     - +0.090
     - +0.102
   * - Port registers from the mean (ps)
     - 423
     - 67
     - 29
   * - Static IR drop
     - 0.24%
     - 0.88%
     - 0.88%
   * - Power at the workload, 6.667 ns (mW)
     - 37.546
     - 189.34
     - 88.55
   * - Synthesized / placed cells
     - 8,343 / 10,906
     - 21,712 / 29,241
     - 6,834 / 10,479
   * - Standard-cell area (um2)
     - 204,866
     - 405,912
     - 156,289
   * - Die (um2)
     - 824,841
     - 4,749,154
     - 2,253,104
   * - Throughput, release latency, spread
     - 76.796 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
     - 38.398 Gb/s, 6, 0
   * - Lines, branches
     - 434 of 434, 170 of 170
     - 717 of 717, 284 of 285
     - 719 of 719, 285 of 286
   * - Mutants, default draw
     - 30/30, 18/20
     - 27/30, 19/20
     - 29/30, 18/20
   * - Faults that the bench must fail
     - none listed
     - 4 of 4
     - 8 of 8

The project's checks of the full link gave the figures of 2.2: flat timing
at 6.667 ns with setup +0.074 ns and hold +0.049 ns, at 7.5 ns +0.907 ns and
+0.049 ns, in both modes; the budgets in all four instances with a smallest
margin of +0.115 ns and lane output loads of at most 15.81 fF; the views at
most 0.007 ns more pessimistic than flat and never kinder; scan shift
through the 20 chains of the top and the 4 of the partition; no unknown
control output after reset; correlation within 3 ps at the lane and 18 ps at
the top.

The derivative's checks gave:

- Flat timing at 6.667 ns: setup +0.074 ns and hold +0.049 ns, set inside
  the lanes as in the full link; at 7.5 ns +0.907 ns and +0.049 ns; both
  modes, both corners.
- Budgets in both instances passing in both modes and corners, smallest
  margin +0.074 ns, lane output loads at most 14.69 of 20 fF; the self-test
  failing as it must.
- Views against flat never kinder and at most 0.006 ns more pessimistic;
  the self-test failing as it must.
- One channel of 39.84 um; the lanes' flops +92 and +78 ps from the top's
  mean at the slow corner and +70 and +63 ps at the fast one (limit 133 ps).
- Scan shift through 11 chains in 612 shift cycles; the four-state check
  passing on the RTL, the RTL top with the synthesized lane and the routed
  top with the routed lane, with every select at lane slots 16 to 31 playing
  zeros.
- Correlation within 17 ps without a listed cause; the self-test failing on
  flat slacks 50 ps lower.
- ``l2-bench-133``: all twelve runs at 7.5 ns, 34.133 Gb/s, latency 6 on
  both lanes, spread 0. ``l2-bench-phases``: 264 runs across the register
  clock's phases at both periods.

Power at the workload by class (mW), sign-off's power check at the typical
corner, from ``make l2-power`` in the same run; the top's total at
133.33 MHz is its own cells at that clock with each partition at its own
133.33 MHz figure:

.. list-table::
   :header-rows: 1

   * - Level and class
     - 150 MHz
     - 133.33 MHz
   * - Lane
     - 37.546
     - 34.513
   * - Top's own cells: sequential
     - 5.662
     - 5.132
   * - Top's own cells: clock tree
     - 1.855
     - 1.665
   * - Top's own cells: combinational
     - 5.940
     - 5.451
   * - Top's own cells
     - 13.457
     - 12.248
   * - ``jrx_top_l2`` with its two lanes
     - 88.549
     - 81.273

Not run by ``make signoff``: the mutant draws 2 and 3 and the survivor runs
of both products (``make mutant-draws``, ``make l2-mutant-draws``,
``make survivor-phases``, ``make l2-survivor-phases``), which ran on the
development build of the same RTL and bench (3abefe6 in the working tree),
and the hand-off, which follows below from the same build.

Mutant draws
------------

.. list-table::
   :header-rows: 1

   * - Draw
     - jrx_lane
     - jrx_top
     - jrx_top_l2
   * - 2
     - 28/30, 19/20
     - 28/30, 19/20
     - 28/30, 19/20
   * - 3
     - 25/30, 17/20 (under the bar of 26)
     - 24/30, 19/20 (under the bar)
     - 28/30, 19/20

The full link's draws give 2.2's figures, and its draw 3 stays in
``signoff/pending``. ``survivor-phases`` and ``l2-survivor-phases`` catch
none of the survivors at either period or any ``reg_clk`` clocking. The
derivative's mutants check keeps ``jrx_reset_sync`` out of its draw, for
the reason in *Zarasai-JRX testbench* (Two-lane derivative), and the
planted fault ``reset_sync_stage2_not_reset.patch`` stands in.

After the run
-------------

On the same build, ``make handoff`` and ``make handoff-flat`` passed at both
grades (``SPEED_GRADE=133`` for the second of each, 28.9 minutes in all).
The hand-off holds ``jrx_top_l2`` beside the lane and the full link, 22
files with its manifest entries, and its hand-off SDC times every mode and
corner as the project's SDC does (largest difference 0.0000 ns). Flat timing
from the hand-off alone gave the figures above for both products: the
derivative at +0.074 ns setup and +0.049 ns hold at 6.667 ns, and +0.907 ns
and +0.049 ns at 7.5 ns.
