area-1: the lane's standard-cell area by origin
===============================================

The release 1.4 lane holds 212,873 um2 of standard cells in the 401,367 um2
that its four SRAMs leave of the core, 53.04%, where the specification asks
for 52% (*Zarasai-JRX specification*, Area). The lane must lose 4,162 um2 to
reach 52%, and 149 um2 to come under the project's bound of 53%. This record
breaks that area down by kind and module at synthesis and by what made each
cell on the routed lane, with the slack that each group of added cells buys,
so that each later change can name the lines that it attacks. Nothing in
the layout was changed.

Run
---

``make area-report`` (``scripts/area.mk``) runs ``scripts/area_report.tcl``
in a router session after ``lane-final``. The script reads the LEFs, the
slow Liberty of the cells and the SRAM, the routed database and then the
synthesized netlist, and starts ``scripts/area_slack.tcl`` in a fresh
session for each group whose slack it measures. We ran it without the
stage, on the files of the build of cc47f18 that signoff-5 made (routed DEF
dc27a50a, the layout of release 1.4), with that build's folder as ``R14``::

    make do-area-report AREA_NETLIST=R14/jrx_lane/synth/jrx_lane.v \
        AREA_DB=R14/jrx_lane/results/6_final.odb

It took 4.6 s at 4 threads and wrote its tables to
``build/checks/area/area_report.txt``. Every figure below comes from that
run unless the text names another. Its main lines::

    area synthesis: 9251 standard cells of 157675 um2, 1797 flops of 88035 um2, scan swap +26084 um2
    area routed: 12264 standard cells of 212873 um2 in 23 classes over 401367 um2 (core less 4 SRAMs), 53.04%

The total equals the utilization check on the DEF of the same build (``make
do-partition-utilization LANE_FINAL=R14/jrx_lane/final``), which reports
``212873 um2 in 12264 standard cells over 401367 um2`` before it fails on
its bound, as in signoff-5. The script stops
with an error when its classes do not add up to the lane's total, and on
any cell that it cannot class.

Synthesis
---------

The netlist holds 9,251 standard cells of 157,675 um2 by their LEF outlines,
as the utilization counts them. Synthesis's own cell report gives
157,626 um2, because the Liberty gives ``sg13g2_a22oi_1`` 10.849 um2 where
its outline is 2.88 by 3.78 um, 10.886 um2 (49 um2 over 1,295 cells).

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Removed by the flow
     - Removed (um2)
   * - flip-flops
     - 1,797
     - 88,035
     - 0
     - 0
   * - and, or, nand, nor, aoi, oai
     - 4,655
     - 43,747
     - 48
     - 379
   * - xor, xnor
     - 885
     - 12,846
     - 14
     - 203
   * - inverters
     - 1,010
     - 5,519
     - 114
     - 639
   * - buffers
     - 597
     - 5,276
     - 597
     - 5,276
   * - buffers behind tie cells
     - 304
     - 2,206
     - 304
     - 2,206
   * - clock gate
     - 1
     - 31
     - 0
     - 0
   * - tie cells
     - 2
     - 15
     - 2
     - 15
   * - total
     - 9,251
     - 157,675
     - 1,079
     - 8,718

The netlist has no multiplexer and no delay cell. The flow removes every
synthesis buffer (901) and both tie cells, and the tie repair at the
floorplan puts a tie cell in place of each load of the two tie nets.

The scan swap after the floorplan makes each flop the scan flop of the same
drive. It is the largest single line between synthesis and the routed lane,
6.50 points of utilization:

.. list-table::
   :header-rows: 1

   * - Flop
     - Cells
     - Area (um2)
     - Scan flop
     - Its area (um2)
     - Scan cost (um2)
     - As routed (um2)
   * - ``sg13g2_dfrbpq_1``
     - 1,796
     - 87,984
     - ``sg13g2_sdfrbpq_1``
     - 114,053
     - +26,069
     - 114,108
   * - ``sg13g2_dfrbpq_2``
     - 1
     - 51
     - ``sg13g2_sdfrbpq_2``
     - 65
     - +15
     - 64

By module, each register counts to the module in its name (the part before
the first dot, and ``jrx_lane`` for the lane's own). Each logic cell counts
to the modules of the registers, SRAM pins and clock gate that its fanout
reaches first, through other logic. 113 logic cells of 911 um2 reach more
than one module, and each such cell gives every module that it reaches an
equal share of its area. Five cells (35 um2) drive output ports alone.

.. list-table::
   :header-rows: 1

   * - Module
     - Registers
     - Register area (um2)
     - Scan cost (um2)
     - Logic cells
     - Logic area with shares (um2)
     - Total (um2)
   * - ``u_fec``
     - 604
     - 29,591
     - +8,767
     - 3,837
     - 35,677
     - 65,268
   * - ``u_gearbox``
     - 450
     - 22,045
     - +6,532
     - 2,235
     - 20,673
     - 42,718
   * - ``u_descrambler``
     - 314
     - 15,383
     - +4,558
     - 597
     - 7,009
     - 22,391
   * - ``jrx_lane``
     - 144
     - 7,054
     - +2,090
     - 22
     - 210
     - 7,264
   * - ``u_write_control``
     - 139
     - 6,809
     - +2,018
     - 15
     - 130
     - 6,939
   * - ``u_header_lock``
     - 76
     - 3,723
     - +1,103
     - 276
     - 2,472
     - 6,196
   * - ``u_start_tracker``
     - 21
     - 1,029
     - +305
     - 82
     - 816
     - 1,845
   * - ``u_mb_align``
     - 21
     - 1,029
     - +305
     - 61
     - 585
     - 1,614
   * - ``u_read_control``
     - 20
     - 980
     - +290
     - 40
     - 591
     - 1,571
   * - ``u_emb_lock``
     - 8
     - 392
     - +116
     - 46
     - 474
     - 866
   * - ``u_sram0`` to ``u_sram3``, each
     - 0
     - 0
     - 0
     - 31
     - 234
     - 234
   * - output ports
     - 0
     - 0
     - 0
     - 5
     - 36
     - 36
   * - ``u_clock_gate``
     - 1
     - 31
     - 0
     - 0
     - 0
     - 31
   * - total
     - 1,798
     - 88,066
     - +26,084
     - 7,340
     - 69,609
     - 157,675

The logic cells count 7,340 without the 113 shared ones. The FEC and the
gearbox hold 68% of the area, and registers 56%.

Routed lane
-----------

Each routed cell goes to one class, by its name and by its master against
the netlist. A cell of the netlist is kept, resized (up or down by its
drive), a scan flop at the swap's size or a resized scan flop. The others
are named by the step that made them. In this layout we found the prefixes
``port_``, ``scan_in_buffer``, ``scan_out_buffer``, ``scan_out_gate``,
``hold``, ``rebuffer``, ``remap``, ``fanout``, ``load_slew``, ``max_cap``,
``clkbuf_`` and ``spare_``, and no ``split``, ``clone``, ``clkload``,
``max_length`` or ``wire``. Tie repair names each of its tie cells after the
load it was made for with a serial number behind it, so a tie cell named
after a load of a synthesis tie cell is counted as taking that tie's place.
Hold delay is classed by the chain of hold cells that it stands in: one that
reaches an SRAM pin, else one that starts at an input's port cell, else one
that ends at an output's port cell, else the rest.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Points
     - Over the netlist (um2)
   * - synthesis logic at its size
     - 6,326
     - 60,546
     - 15.09
     - 0
   * - synthesis logic resized up
     - 40
     - 370
     - 0.09
     - +114
   * - synthesis logic resized down
     - 8
     - 84
     - 0.02
     - -5
   * - scan flops at the swap's size
     - 1,766
     - 112,148
     - 27.94
     - +25,634
   * - scan flops resized up
     - 30
     - 1,960
     - 0.49
     - +490
   * - scan flops resized down
     - 1
     - 64
     - 0.02
     - +13
   * - port cells (``port_*``)
     - 280
     - 3,505
     - 0.87
     -
   * - port cells from the scan stitch
     - 8
     - 73
     - 0.02
     -
   * - scan output gates
     - 4
     - 36
     - 0.01
     -
   * - hold delay reaching SRAM pins
     - 191
     - 2,348
     - 0.58
     -
   * - hold delay behind input ports
     - 151
     - 1,969
     - 0.49
     -
   * - hold delay before output ports
     - 76
     - 699
     - 0.17
     -
   * - hold delay between registers
     - 50
     - 602
     - 0.15
     -
   * - setup buffering, buffers (``rebuffer``)
     - 1,047
     - 8,843
     - 2.20
     -
   * - setup buffering, inverters (``rebuffer``)
     - 481
     - 2,843
     - 0.71
     -
   * - setup, logic rebuilt (``remap``)
     - 64
     - 628
     - 0.16
     -
   * - fanout and slew buffers
     - 144
     - 1,395
     - 0.35
     -
   * - clock tree (``clkbuf_``)
     - 296
     - 4,416
     - 1.10
     -
   * - clock gate
     - 1
     - 31
     - 0.01
     - 0
   * - tie cells in place of synthesis's
     - 301
     - 2,184
     - 0.54
     -
   * - tie cells of placement repair
     - 903
     - 6,554
     - 1.63
     -
   * - spare cells (``spare_``)
     - 96
     - 1,575
     - 0.39
     -
   * - total
     - 12,264
     - 212,873
     - 53.04
     -

Points are percent of the 401,367 um2. The fanout and slew buffers are 97
``fanout`` (771 um2), 41 ``load_slew`` (575 um2) and 6 ``max_cap`` (49 um2).
From the netlist to the routed lane:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Area (um2)
   * - synthesis standard cells
     - 9,251
     - 157,675
   * - removed by the flow
     - -1,079
     - -8,718
   * - scan swap of the flops
     -
     - +26,084
   * - resizing of synthesis cells and scan flops
     -
     - +162
   * - cells added by the flow
     - +4,092
     - +37,671
   * - routed lane
     - 12,264
     - 212,873

Slack of each group
-------------------

For each group, a fresh session read the routed database at both corners
as the stage reports do (the slow and fast Liberty, the lane's SDC in the
flow's own mode, the project's layer parasitics), took the group out and
estimated parasitics from placement. Buffers came out by ``remove_buffers``
with the group's list of names, after the session had lifted every
``dont_touch`` mark, since the command otherwise keeps the 74 hold buffers
in front of output port cells. Resized cells went back to the master of the
netlist, or to its scan flop, by ``swapMaster``. Group none is the lane as
routed on the same estimates. Setup is the worst slack at the slow corner
and hold at the fast corner, in ns, with the failing endpoints in brackets.

.. list-table::
   :header-rows: 1

   * - Group taken out
     - Cells
     - Area (um2)
     - Setup, slow
     - Hold, fast
     - Slew, capacitance, fanout violations
   * - none
     - 0
     - 0
     - +0.116 (0)
     - +0.094 (0)
     - 0, 0, 0
   * - hold delay, all
     - 468
     - 5,617
     - +0.445 (0)
     - -0.314 (99)
     - 0, 0, 0
   * - hold delay reaching SRAM pins
     - 191
     - 2,348
     - +0.116 (0)
     - -0.314 (66)
     - 0, 0, 0
   * - hold delay behind input ports
     - 151
     - 1,969
     - +0.116 (0)
     - -0.167 (8)
     - 0, 0, 0
   * - hold delay before output ports
     - 76
     - 699
     - +0.116 (0)
     - +0.053 (0)
     - 0, 0, 0
   * - hold delay between registers
     - 50
     - 602
     - +0.139 (0)
     - -0.212 (25)
     - 0, 0, 0
   * - setup buffering, buffers
     - 1,047
     - 8,843
     - -4.547 (1,232)
     - -0.061 (1)
     - 645, 18, 262
   * - sizing of synthesis cells and scan flops
     - 79
     - 162 over their size
     - -0.013 (2)
     - +0.094 (0)
     - 0, 0, 0
   * - fanout and slew buffers
     - 144
     - 1,395
     - -0.763 (43)
     - +0.081 (0)
     - 17, 4, 31

What the groups buy on these estimates:

- Hold delay buys 0.408 ns of hold at the fast corner and clears 99
  failing endpoints, and costs 0.329 ns of setup at the slow corner. The
  setup limit of the lane runs through hold delay. As routed the worst
  setup path is the recovery path from ``rst_n`` through ``hold4382``
  (``sg13g2_dlygate4sd2_1``, 0.33 ns) into the reset of
  ``u_fec.u_table.mask``, next to ``u_write_control.wr_word[2]`` through
  ``hold4302`` and ``hold4303`` into ``u_fec.u_syndrome.remainder[3]``. With
  the hold delay between registers out, the next limit is the scan input of
  ``u_descrambler.out_data[47]`` at +0.139 ns, so no part of the hold
  delay alone frees the setup that all of it takes.
- The hold delay before output ports buys no slack that the lane needs.
  Without its 76 cells (699 um2) the worst hold is +0.053 ns, at
  ``sts_uncorrectable`` and ``out_data[121]``, and no endpoint fails. The
  cells bring those outputs up to about the repair's hold margin of 0.1 ns
  behind the tree (as routed the worst output reads +0.094 ns).
- Without the 151 cells of hold delay behind input ports, 8 endpoints fail
  (worst -0.167 ns), so much of that group's area buys margin rather than
  a pass. We did not count the cells on those 8 paths.
- The sizing of 79 synthesis cells and scan flops adds 162 um2 and buys
  0.129 ns of setup. The names do not tell which repair resized a cell, so
  the group is all of them.
- The fanout and slew buffers buy 0.879 ns of setup and clear 17 slew, 4
  capacitance and 31 fanout violations.
- The buffers of setup buffering carry the lane's high-fanout nets as well.
  Without them setup fails by 4.5 ns on 1,232 endpoints, with 925 limit
  violations.

Cells with another purpose
--------------------------

The clock tree (296 buffers and inverters, 4,416 um2, behind the clock gate)
gives, on the same estimates, a mean insertion of 1.335 ns over the 1,813
flops at the slow corner with 0.055 ns between the earliest and latest flop
(1.313 to 1.367 ns), and 0.669 ns with 0.066 ns at the fast corner. The SRAM
clock pins lie at 1.298 to 1.334 ns (slow). The specification's target is
about 1.3 ns at the slow corner (*Zarasai-JRX specification*, Clock
insertion). The flow's final report of the same build, on extracted wires,
gives 1.359 ns with 0.124 ns of spread (slow) and 0.603 ns with 0.089 ns
(fast).

The port cells (288 cells, 3,578 um2, 133 of them delay cells on the SerDes
inputs) give every port but ``core_clk`` one cell at its pin, which the
partition's timing view needs (*Zarasai-JRX specification*, Port cells). The
port-cell check on the DEF of the same build (``make do-partition-port-cells
LANE_FINAL=R14/jrx_lane/final``) passes::

    port cells: 288 ports, each meeting one cell, the farthest 20.50 um away (out_data[21]), limit 30 um

The four scan output gates (36 um2) keep the scan outputs low in functional
mode (*Zarasai-JRX specification*, Scan). The spares (96 cells, 1,575 um2)
are kept for metal-only changes (*Zarasai-JRX specification*, Spare cells);
without them the utilization is 52.64%.

The tie cells hold 1,024 SRAM pins (the test inputs, the read port's write
data and byte masks, the write port's byte masks, the enables and the delay
selects) and the reset pins of the 1,379 flops that have no reset:

.. list-table::
   :header-rows: 1

   * - Tie cells
     - Cells
     - Pins held
     - Most pins on one cell
     - Cells holding one SRAM pin
   * - in place of synthesis's
     - 301
     - 1,487
     - 8
     - 128
   * - of placement repair
     - 903
     - 916
     - 4
     - 896
   * - of the spares
     - 20
     - 156
     - 8
     - 0

1,024 tie cells hold one SRAM pin each, 7,432 um2 or 1.85 points, more than
the 4,162 um2 that stand between the lane and 52%.

Failing inputs
--------------

We checked that the report fails on bad input:

- A copy of the routed database with one more ``sg13g2_buf_1``, named
  ``stray_1`` and written by a router session, stops the report with
  ``area report: no class for stray_1 (sg13g2_buf_1) on the routed lane``,
  and make exits with status 2.
- A database that does not exist stops ``do-area-report`` before the
  session (``missing.odb is missing``), and the script run on it directly
  stops with ``area report: cannot read AREA_DB`` and exit status 1.
- A session given an empty list stops with ``area slack: ... lists no
  cell`` and exit status 1, before ``remove_buffers``.

Odd figures
-----------

- The record of run port-cells-1 (*port-cells-1: the lane's port cells at
  its pins*, Cells and area) gives the port cells as 3,505 um2 for 288
  cells. That is the area of the 280 ``port_`` cells. The 8 scan stitch
  buffers that became port cells add 73 um2.
- The same record gives the fanout and slew buffers as 1,346 um2, which
  leaves out the six ``max_cap`` buffers (49 um2).

What was not measured
---------------------

- The slack of the rebuilt logic (``remap``, 628 um2) and of the inverters
  of setup buffering (2,843 um2), which ``remove_buffers`` cannot take out.
- Any slack on extracted wires or in the sign-off's functional and shift
  modes. Every slack above comes from placement estimates in the flow's own
  mode, where the lane as routed reads +0.116 ns setup and +0.094 ns hold,
  against +0.140 and +0.072 ns in the flow's final report on extracted
  wires and +0.239 and +0.079 ns at sign-off (signoff-5).
- A layout built without a group. Each group came out of the routed lane
  alone, without placement, repair or routing after it, so a figure tells
  what the group does in this layout.
- ``make area-report`` itself, whose stage would first bring this clone's
  own lane up to ``lane-final``. Only its ``do-area-report`` ran.
- The top, whose area this record does not cover.
