signoff-6: one make signoff from a clean checkout of 05d350e (release 1.5)
==========================================================================

``make signoff`` ran on a fresh clone of commit 05d350e beside the locked
limits, with an empty ``build/``, and ended after 1,593 s (26.6 minutes)
with exit status 0. It built both levels from the RTL, signed off the lane
and the top one after the other, and ran the project's checks, the
partition's views against flat and ``make correlation``. Every part passed.
The report lines are in runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    utilization: 51.26%, allowed 45.00% to 52.00%

``make handoff handoff-flat`` then passed on the same build in 313 s: 39
files and the manifest, the hand-off SDC equal to the project's within
0.0000 ns at every level, mode and corner, and flat timing and the budgets
of every instance from the hand-off alone passing in both modes at both
corners. The hand-off SDC of the top counts its budgets from the mean of
every register of both levels, 1.921 ns at slow, against 1.952 ns for the
top's own registers.

The routed DEFs equal those of the development build of 94b5dcd to the
byte, so a second build from committed files gives the same layout::

    132dbbdf0dd197737d50a0668fa925083bcac4b41c83244eb19a21c0fb2c28a7  build/jrx_lane/final/jrx_lane.def
    822cfd9ea7a0c02f3a891a724e2586682205caba359540db90ee228633d26c9a  build/jrx_top/final/jrx_top.def

The GDS files differ between the two builds (lane e3d8a667 against
702a6b59, top fd5d7a2b against 4347a83e), since the stream carries the
build's own names and dates; we did not compare them layer by layer.

Release 1.4, built again on a fresh clone of its commit cc47f18 with ``make
top-final`` (166 s), gives its routed DEFs byte-equal to signoff-5 (lane
dc27a50a, top 81d864c6).

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane, 1.4
     - jrx_lane, 1.5
     - top, 1.4
     - top, 1.5
   * - Setup slack, slow, max RC (ns)
     - +0.239
     - +0.271
     - +0.645
     - +0.430
   * - Hold slack, fast, min RC (ns)
     - +0.079
     - +0.103
     - +0.111
     - +0.096
   * - Port registers from the mean (ns)
     - 0.046
     - 0.033
     - 0.046
     - 0.038
   * - Static drop, worst rail
     - 0.16%
     - 0.19%
     - 0.79%
     - 0.79%
   * - Power at the workload (mW)
     - 38.622
     - 38.603
     - 192.57
     - 192.04
   * - Placed cells
     - 12,264
     - 11,491
     - 28,712
     - 28,945
   * - Standard-cell area (um2)
     - 212,873
     - 205,744
     - 399,984
     - 395,136
   * - Throughput, release latency, spread
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0

Project checks of the run:

.. code-block:: text

    flat func slow setup: WNS 0.265 ns, TNS 0.000 ns
    flat func fast hold: WNS 0.096 ns, TNS 0.000 ns
    scan chains: 20 chains hold all 1749 scan flops of the layout
    scan chains: 4 chains hold all 1797 scan flops of the layout
    SCAN SHIFT PASS: 20 chains, 717 shift cycles
    utilization: 51.26% with 96 spare cells of 1575 um2, 50.87% without them
    channels: 3 channels of at most 40 um
    clock levels: every partition's mean within 0.150 ns of the top's at both corners
    port cells: 288 ports, each meeting one cell, the farthest 20.50 um away (out_data[21]), limit 30 um
    budgets func slow loads: 564 lane outputs, 0 over the load of their row
    model flat func slow: PASS
    model against flat selftest: PASS, the other corner's view fails at each corner, kinder and too pessimistic
    correlation jrx_lane: PASS, every difference within 20 ps or listed (largest without a listed cause 0.008 ns)
    correlation jrx_top: PASS, every difference within 20 ps or listed (largest without a listed cause 0.018 ns)

The smallest budget margin over the four instances is +0.122 ns (hold of
``sd_reset`` on ``u_lane1``, fast corner), the heaviest lane output carries
16.6 of its 20 fF, and the partitions' clocks lie 56 ps before to 25 ps
after the top's mean.

What moved, and why:

- The lane lost 7,129 um2: 5,451 um2 of tie cells, the rest from less setup
  buffering and hold delay, and the power recovery
  (runs/area-recovery-1.rst). Its setup slack rose by 32 ps and its hold
  slack by 24 ps, since the recovery aims at the routed margin of 0.1 ns on
  global routes and extraction reads better.
- The top was laid out again, because its synthesis and layout read the
  lane's placed abstract and routed views, whose arcs changed. Its setup
  slack fell from +0.645 to +0.430 ns and its area by 4,848 um2 in 233 more
  cells. Flat timing of the 1.4 top with the 1.5 lane, run on its own
  (``make do-flat-timing`` with the 1.4 top's final folder), passes with
  setup +0.265 and hold +0.103 ns, so the new top layout was not needed for
  timing.
- Lane power fell by 0.019 mW, less than the 0.15 mW by which the clock tree
  alone varies between layouts (runs/area-recovery-1.rst); the top's by
  0.53 mW.

Not run in this record: ``make mutant-draws`` and ``make formal-mutants``
(runs/mutant-draws-2.rst), whose RTL and testbench are those of 1.5, and the
builds of releases 1.3 to 1.0, which earlier records cover.
