area-recovery-1: the lane at 52%
================================

Release 1.4 left the partition at 53.04% utilization, 4,162 um2 over the
specification's 52% (runs/area-1.rst). Three changes of the flow take the
lane to 205,744 um2 (51.26%) in the same outline, with the pins, port cells,
clock gate and spares of 1.4 and no change of the RTL. Each was judged on
the lane alone with ``make lane-final`` at the flow's six threads, and the
power of the lane with ``signoff run signoff/jrx_lane.toml --only power`` on
the same build. Figures are the flow's final report (extracted wires) and
the utilization of ``make partition-checks``.

Tie cells at the SRAMs
----------------------

Line attacked: *tie cells added by placement repair*, 903 cells of 6,554 um2,
and the 1,024 tie cells that hold one SRAM pin each (7,432 um2).

Synthesis gives each tie cell eight loads, and for the SRAMs these lie
anywhere along the 700 um pin edge. Placement repair then gives every SRAM
pin a cell of its own. A shared tie cell in front of a run of neighbouring
pins is split again by the same repair, so ``flow/tie_cells.tcl`` keeps the
cells it makes from repair. The pins that share are those that the SRAM
ignores while its test enable and the read port's write enable are low
(its own behavioural model selects them with those enables), so a glitch
coupled onto their nets changes nothing::

    tie cells: 856 SRAM pins on 108 tie cells, at most 8 within 30 um each; 90 tie cells of synthesis removed

The test enables and clocks, the two unused enables, the delay selects and
the write port's byte masks keep a tie cell each, 168 cells. The lane's tie
cells, the spares' 20 included, fall from 1,224 to 473, and their area from
8,883 to 3,433 um2.

With the ties alone the lane missed the global-route check: the final route
left 32 gcell edges one track over the adjusted capacity, every one a
vertical edge on Metal2 or Metal4 in the side columns (x 36 to 79 and 792 to
864 um, y 100 to 777 um), with free tracks left on each. The columns came out
of placement at 64.0% and 62.4%, as in 1.4, while the bands had lost the tie
cells along the SRAM edges (band A 64.8 to 60.9%, band B 64.1 to 59.5%).

Side columns
------------

The columns carry the north-south buses, and their own cells' nets take the
same vertical tracks. ``flow/jrx_lane/floorplan.tcl`` now puts a partial
blockage over each column beside the SRAMs, which steers global placement and
is removed before detailed placement, since the detailed placer takes any
blockage as full. We laid out the lane at each cap below, and kept 85:

.. list-table::
   :header-rows: 1

   * - Cap
     - Columns after placement
     - Global route
     - Area (um2)
     - Utilization
     - Setup / hold (flow)
     - Highest region after routing
     - Power (mW)
   * - none
     - 64.0 / 62.4%
     - 32 edges over
     - 207,598
     - 51.72%
     - +0.115 / +0.094
     - not read
     - 38.794
   * - 55
     - 43.9 / 43.7%
     - not run
     - not run
     - not run
     - not run
     - south region 72.4% after placement
     - not run
   * - 58
     - 46.0 / 45.2%
     - not run
     - not run
     - not run
     - not run
     - south region 71.8% after placement
     - not run
   * - 70
     - 51.9 / 50.5%
     - clean
     - 207,796
     - 51.77%
     - +0.114 / +0.070
     - south region 72.1%
     - not run
   * - 75
     - 54.4 / 53.0%
     - clean
     - 207,520
     - 51.70%
     - +0.126 / +0.070
     - south region 70.1%
     - not run
   * - 80
     - 55.9 / 54.4%
     - clean
     - 206,504
     - 51.45%
     - +0.134 / +0.080
     - south region 69.1%
     - not run
   * - 85 (kept)
     - 58.9 / 57.3%
     - clean
     - 206,076
     - 51.34%
     - +0.231 / +0.095
     - south region 68.5%
     - 38.648
   * - 90
     - not read
     - clean
     - 208,386
     - 51.92%
     - +0.060 / +0.062
     - not read
     - 38.650
   * - 95
     - not read
     - clean
     - 206,546
     - 51.46%
     - +0.131 / +0.086
     - not read
     - 38.688

The run without a cap was routed past the failing check only to read its
area and power. The placer holds a column well under its cap (46% at 58,
58.9% at 85). Of the caps that routed, 85 gave the least area and, of those
measured, the lowest power, with every region under 70%.

Power recovery
--------------

Line attacked: *setup repair*, and the power of the cells on paths with
slack. With the ties and the cap the lane met setup by +0.324 ns at sign-off
and drew 38.648 mW at the workload, 0.026 mW over 1.4's 38.622 mW, most of it
in the clock tree (2.974 to 3.043 mW) and in logic moved from the columns
into the bands (wire length 931,770 to 937,120 um).

- Power recovery in the repair on the routed database undid its first round for too
  little gain, and the lane came out unchanged.
- The flow's own ``RECOVER_POWER`` stopped at its power report, which names
  no corner while two are loaded.
- ``repair_timing -recover_power 100`` before the final global route, with
  the routed setup margin of 0.1 ns as its target
  (``tools/final_global_route.tcl``), resized 236 cells (136 down) and
  replaced 124 buffers by 134. The lane came to 205,744 um2 (51.26%), flow
  setup +0.180 and hold +0.103 ns, and 38.603 mW.

We kept the recovery. The power of the lane moves by about 0.15 mW between
layouts of the same netlist, almost all in the clock tree, whose cells the
tree builder picks afresh each time (2.91 to 3.12 mW in the runs above), so
the figure is that of this layout and not a bound.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (signoff-5)
     - this flow (experiment build)
   * - Standard cells
     - 12,264
     - 11,491
   * - Standard-cell area
     - 212,873 um2
     - 205,744 um2
   * - Utilization with spares
     - 53.04%
     - 51.26%
   * - Setup / hold, flow's final report
     - +0.140 / +0.072 ns
     - +0.180 / +0.103 ns
   * - Power at the workload
     - 38.622 mW
     - 38.603 mW

By class, from ``make area-report`` on the 1.4 build (runs/area-1.rst) and
on the experiment build of this flow (tie cells here without the spares'
20, which count with the spares):

.. list-table::
   :header-rows: 1

   * - Class (``make area-report``)
     - 1.4 cells
     - 1.4 um2
     - 1.5 cells
     - 1.5 um2
     - Change (um2)
   * - synthesis logic at its size
     - 6,326
     - 60,546
     - 6,311
     - 60,372
     - -174
   * - synthesis logic resized up or down
     - 48
     - 454
     - 29
     - 292
     - -162
   * - scan flops
     - 1,797
     - 114,172
     - 1,797
     - 114,150
     - -22
   * - port cells and scan output gates
     - 292
     - 3,614
     - 292
     - 3,614
     - +0
   * - hold delay reaching SRAM pins
     - 191
     - 2,348
     - 164
     - 1,863
     - -485
   * - hold delay behind input ports
     - 151
     - 1,969
     - 151
     - 1,958
     - -11
   * - hold delay before output ports
     - 76
     - 698
     - 49
     - 363
     - -335
   * - hold delay between registers
     - 50
     - 602
     - 24
     - 290
     - -312
   * - setup buffering, buffers
     - 1,047
     - 8,843
     - 1,008
     - 7,737
     - -1,106
   * - setup buffering, inverters
     - 481
     - 2,843
     - 523
     - 2,954
     - +111
   * - setup, logic rebuilt
     - 64
     - 628
     - 81
     - 804
     - +176
   * - fanout and slew buffers
     - 144
     - 1,395
     - 214
     - 1,863
     - +468
   * - clock tree and clock gate
     - 297
     - 4,447
     - 299
     - 4,621
     - +174
   * - tie cells
     - 1,204
     - 8,738
     - 453
     - 3,287
     - -5,451
   * - spare cells
     - 96
     - 1,575
     - 96
     - 1,575
     - +0
   * - total
     - 12,264
     - 212,873
     - 11,491
     - 205,744
     - -7,129

The tie cells give 5,451 um2 of the 7,129. The rest comes from less setup
buffering and less hold delay, part of it on the paths whose cells moved out
of the columns, against more fanout buffers and rebuilt logic from the
recovery.

The sign-off figures of the release are in its own record.

What was not run
----------------

The caps were tried on the lane alone. The runs at 55 and 58 stopped at the
placement report. The density of the columns was not read for 90 and 95,
and power only where the table gives it. Sharing the write port's byte
masks, which the function reads, was not tried.
