signoff-7: one make signoff from a clean checkout of aaad57c (release 2.0)
==========================================================================

``make signoff`` ran on a fresh clone of commit aaad57c beside the locked
limits, with an empty ``build/``, and ended after 1,601 s (26.7 minutes)
with exit status 0. It built both levels from the RTL closed at 150 MHz,
signed off the lane and the top at 6.667 ns one after the other, and ran
the project's checks, flat timing at 6.667 and at 7.5 ns on the same
layout, the partition's views against flat and ``make correlation``. Every
part passed. The report lines are in runs/signoff/, the figures in
runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    utilization: 51.22%, allowed 45.00% to 52.00%

The sign-off runs the testbench at its own 7.5 ns and the power workload at
6.667 ns (runs/grade-150-1.rst, Bench at 6.667 ns). The routed DEFs equal
those of the development build to the byte, so a second build from
committed files gives the same layout::

    5d06f08248a007f0...  build/jrx_lane/final/jrx_lane.def
    cc8a379d681e2315...  build/jrx_top/final/jrx_top.def

The GDS files were not compared between the builds, since the stream
carries the build's own names and dates (release build: lane 6382fc6a, top
4f12e16f). Release 1.5, built again on a fresh clone of its commit 05d350e
with ``make top-final`` (174 s), gives its routed DEFs byte-equal to
signoff-6 (lane 132dbbdf, top 822cfd9e).

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane, 1.5 at 7.5 ns
     - jrx_lane, 2.0 at 6.667 ns
     - top, 1.5 at 7.5 ns
     - top, 2.0 at 6.667 ns
   * - Setup slack, slow, max RC (ns)
     - +0.271
     - +0.095
     - +0.430
     - +0.183
   * - Hold slack, fast, min RC (ns)
     - +0.103
     - +0.061
     - +0.096
     - +0.094
   * - Port registers from the mean (ns)
     - 0.033
     - 0.084
     - 0.038
     - 0.046
   * - Static drop, worst rail
     - 0.19%
     - 0.23%
     - 0.79%
     - 0.89%
   * - Power at the workload (mW)
     - 38.603
     - 41.866 (38.488 at 7.5 ns)
     - 192.04
     - 209.79 (about 192.1 at 7.5 ns)
   * - Placed cells
     - 11,491
     - 11,389
     - 28,945
     - 29,067
   * - Standard-cell area (um2)
     - 205,744
     - 205,591
     - 395,136
     - 407,055
   * - Throughput, release latency, spread (bench at 7.5 ns)
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0

The 7.5 ns powers come from ``signoff run CONFIG --only power -D grade=133
-D period=7.5`` on the release build, with their own output folders. The
top's run counts each partition at the 41.87 mW of the partition's last
whole sign-off, so its 205.60 mW holds the top's own cells at 7.5 ns
(38.14 mW) and four partitions at 6.667 ns; with the partitions at their
own 7.5 ns figure it comes to 192.09 mW, a sum that no single run made.

Project checks of the run:

.. code-block:: text

    flat func slow setup: WNS 0.183 ns, TNS 0.000 ns
    flat func fast hold: WNS 0.082 ns, TNS 0.000 ns
    flat func slow setup: WNS 1.016 ns, TNS 0.000 ns       (SPEED_GRADE=133)
    flat func fast hold: WNS 0.082 ns, TNS 0.000 ns        (SPEED_GRADE=133)
    scan chains: 20 chains hold all 1749 scan flops of the layout
    scan chains: 4 chains hold all 1797 scan flops of the layout
    SCAN SHIFT PASS: 20 chains, 717 shift cycles
    SCAN SHIFT PASS: 4 chains, 610 shift cycles
    utilization: 51.22% with 96 spare cells of 1575 um2, 50.83% without them
    channels: 3 channels of at most 40 um
    clock levels: every partition's mean within 0.133 ns of the top's at both corners
    port cells: 288 ports, each meeting one cell, the farthest 20.50 um away (out_data[21]), limit 30 um
    budgets func slow loads: 564 lane outputs, 0 over the load of their row
    model flat func slow: PASS
    model against flat selftest: PASS, the other corner's view fails at each corner, kinder and too pessimistic
    correlation jrx_lane: PASS, every difference within 20 ps or listed (largest without a listed cause 0.003 ns)
    correlation jrx_top: PASS, every difference within 20 ps or listed (largest without a listed cause 0.017 ns)

The budgets are checked at 6.667 ns, the period that the SDC gives. The
smallest margin over the four instances is +0.103 ns (hold of
``cfg_sd_reset`` on ``u_lane1``, slow corner), the heaviest lane output
carries 17.0 of its 20 fF, and the partitions' clocks lie 58 ps before to
40 ps after the top's mean, within 2% of 6.667 ns. The partition's views are
nowhere kinder than flat and at most 4 ps more pessimistic.

``make handoff handoff-flat`` then passed on the same build in 307 s, and
``make handoff handoff-flat SPEED_GRADE=133`` after it in 335 s. Each wrote
the set of its grade (the MANIFEST says ``speed grade 150, core_clk 6.667
ns`` or ``speed grade 133, core_clk 7.5 ns``, and each SDC's header its
grade), with the hand-off SDC equal to the project's within 0.0000 ns at
every level, mode and corner, and flat timing and the budgets of every
instance from the hand-off alone passing in both modes at both corners. In
the 133.33 MHz set the core period and the one-period bounds are 7.5 ns and
every budget and mean is the same number as in the 150 MHz set. The top's
hand-off SDC counts its budgets from the mean of every register of both
levels, 2.097 ns at slow, against 2.091 ns for the top's own registers.

Not run or not judged here: the bench at 6.667 ns (the ``bench-period``
row), metal fill, and the open mutant and overrun rows of
``signoff/pending``, which this release does not change.
