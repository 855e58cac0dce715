signoff-5: one make signoff from a clean checkout of cc47f18 (release 1.4)
==========================================================================

``make signoff`` ran on a fresh clone of commit cc47f18 (tag ``1.4``) beside
the locked limits, with an empty ``build/``, and ended after 1,656 s (27.6
minutes) with exit status 2. It built both levels from the RTL, signed off
the lane and the top one after the other, and ran the project's checks, the
partition's views against flat and ``make correlation``. Every part passed
but the partition utilization, which stands in ``signoff/pending``. The
report lines are in runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    Error: utilization.tcl, 52 utilization: 53.04% lies outside 45.0% to 53.0% (target 52.0%)

``make handoff handoff-flat`` then passed on the same build in 330 s: 39
files and the manifest, the hand-off SDC equal to the project's within
0.0000 ns at every level, mode and corner, and flat timing and the budgets
of every instance from the hand-off alone passing in both modes at both
corners.

The routed DEFs equal those of the development build of 8715f1c to the
byte, so a second build from a clean checkout gives the same layout::

    dc27a50a7a077e50085c9e4a748ecd0370b7f1869030407c59930c873d1370cb  build/jrx_lane/final/jrx_lane.def
    81d864c6bbf1d25b26139969201f5d35ad58fa55e6725f95166db95d65bbdd30  build/jrx_top/final/jrx_top.def

The GDS files differ between the two builds (lane bed0048c against
b7adc983, top a216df61 against 22dae304), since the stream carries the
build's own names and dates; we did not compare them layer by layer.

The tag ``1.3``, built again on a fresh clone with ``make eco-final``
(3 minutes 47 s), gives its three routed DEFs byte-equal to release 1.3
(lane a2ce7bee, 1.1 top 4ab63902, 1.2 top 83dd8a71).

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane, 1.3
     - jrx_lane, 1.4
     - top, 1.3
     - top, 1.4
   * - Setup slack, slow, max RC (ns)
     - +0.177
     - +0.239
     - +0.665
     - +0.645
   * - Hold slack, fast, min RC (ns)
     - +0.071
     - +0.079
     - +0.089
     - +0.111
   * - Port registers from the mean (ns)
     - 0.037
     - 0.046
     - 0.042
     - 0.046
   * - Static drop, worst rail
     - 0.16%
     - 0.16%
     - 1.01%
     - 0.79%
   * - Power at the workload (mW)
     - 38.3
     - 38.6
     - 192.0
     - 192.6
   * - Placed cells
     - 12,326
     - 12,264
     - 28,747
     - 28,712
   * - Throughput, release latency, spread
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0

Project checks of the run:

.. code-block:: text

    flat func slow setup: WNS 0.249 ns, TNS 0.000 ns
    flat func fast hold: WNS 0.079 ns, TNS 0.000 ns
    scan chains: 20 chains hold all 1749 scan flops of the layout
    scan chains: 16 registers without scan match 'spare_*' and stay off the chains
    SCAN SHIFT PASS: 20 chains, 717 shift cycles
    utilization: 53.04% with 96 spare cells of 1575 um2, 52.64% without them
    channels: 3 channels of at most 40 um
    clock levels: every partition's mean within 0.150 ns of the top's at both corners
    port cells: 288 ports, each meeting one cell, the farthest 20.50 um away (out_data[21]), limit 30 um
    model flat func slow: PASS
    model against flat selftest: PASS, the other corner's view fails at each corner, kinder and too pessimistic
    correlation jrx_lane: PASS, every difference within 20 ps or listed (largest without a listed cause 0.015 ns)
    correlation jrx_top: PASS, every difference within 20 ps or listed (largest without a listed cause 0.019 ns)

What moved, and why:

- The lane's setup slack rose by 62 ps and the top's drop fell, because both
  levels were laid out afresh around the port cells (runs/port-cells-1.rst).
- The partitions' clocks land 5 to 82 ps before the top's registers at the
  slow corner. Flat timing counts the top's port budgets from the mean of
  every register of both levels, which lies 24 ps before the top's own
  (2.0487 against 2.073 ns), and ``make correlation`` found the top's flat
  port paths 22 to 26 ps from its sign-off (``dac_data`` hold, ``sysref``
  hold). That is now a listed cause in ``scripts/correlation_causes.txt``.
- The top's sign-off gains the three faults of ``SYSREF_SEEN`` (31 checks
  against 30 for the 1.1 top).

Not run in this record: ``make mutant-draws`` and ``make formal-mutants``
(runs/mutant-draws-2.rst), and the builds of tags 1.2, 1.1 and 1.0, which
release 1.3's record covers.
