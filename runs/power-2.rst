power-2: power recovery, release 2.2
====================================

Release 2.2 takes the power of release 2.1 at the workload down by clock
gating and an SRAM read enable, with the function at the ports unchanged.
The plan came from the breakdown of 2.1 (*power-1*). The figures below are
the sign-off's power check on the locked workload (``+test=workload``) at
the typical corner, from the whole sign-off of the release (*signoff-9*)
unless a line names a development run.

What changed
------------

- The SRAMs' read port is enabled only on an edge on which its data can
  change: while the lane runs, when the read address moves, when the entry
  at the read address is written and on the edge after that write or after
  reset (``jrx_read_control``). The read is enabled by ``B_MEN`` alone with
  ``B_REN`` tied high, because the power check takes the two pins of the
  read's ``when`` condition as independent and would square the duty.
- The correction table's mask register loads only while the mask can be
  non-zero, so synthesis puts it behind clock gates.
- Synthesis infers clock gates (``sg13g2_slgcp_1``) for every group of
  eight bits or more with an enable in the lane (74 gates) and of four or
  more at the top (7 on ``reg_clk``). The header history is left out: it
  loads on every ready cycle, so its gate would never close.
- The crossbar clocks its shadow selects, active selects and each
  converter's 64 output bits through 10 gates written in the RTL, which open
  on a select write, on the copy and while any lane slot or the converter
  register can be non-zero.
- Every gate's test enable is tied to ``scan_en`` after the scan swap, so
  that shift mode clocks every flop, and the ties that synthesis gave them
  are removed.

The first read enable, ``rel_run`` or ``running``, failed the SRAM's
``B_MEN`` setup by 0.16 ns at the lane's final report, because ``rel_run``
arrives late at the north edge. The enable that stands needs no port.

Lane clock tree
---------------

The gated registers see the clock after their gate and the gate's own
buffer, about 0.3 ns after the ungated ones, and the budgets count from the
mean over all registers. Each run below is the lane's flow at six threads,
judged at the final report and, where noted, by ``signoff run --only
clocks,slack``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (mean, slow)
     - Result
   * - Gated nets built as trees of their own, not balanced, descrambler
       read data gated too (106 gates)
     - 1.345 ns, registers 1.20 to 1.92 ns
     - sign-off: port skew 0.568 ns at the decoder's result registers (limit
       0.5), setup -0.0017 ns on ``sd_data[69]``
   * - Gated nets left to the gates (no buffer behind a gate)
     - 1.572 ns, skew 0.17 ns
     - sign-off: clock slew 399 ps on 366 pins (limit 150), setup -0.126 ns
       on ``sd_data[4]``, recovery -0.077 ns from ``rst_n``
   * - Gated branches built first, then the tree through them
     - 1.716 ns, skew 0.13 ns
     - final report: the root gate's ``cfg_enable`` check -0.22 ns
   * - Gates moved up their branch to an earlier buffer input
     - 1.540 ns
     - final report: setup -0.287 ns, the upper nets slowed by the new
       branches; with the move limited to 60 um only 14 of 74 gates moved
       and the arrivals stayed as they were
   * - Registers regrouped among the gates of one enable by place, wide gates
       copied
     - 1.940 ns
     - final report: setup -0.643 ns, the tree rebuilt nine levels deep
   * - Gated nets built as trees of their own, not balanced, read data
       register ungated (74 gates)
     - 1.408 ns, registers 1.28 to 1.83 ns
     - sign-off: slack and clocks pass, setup +0.012 ns, hold +0.049 ns

The last row is the release. The balanced trees meet the skew checks but
come late, and the enable of the lane's root gate, which the gate checks at
the root while its budget counts from the mean, needs about 1.6 ns or less.
The descrambler's read data register moved the mean about 0.1 ns later, and
its power share (0.23 mW at most, *power-1*) did not pay for that.

Top
---

The top's tree takes each lane's insertion delay from the view's earliest
and latest arrival. With the gated registers late, their midpoint lies
0.146 ns after the lane's mean at the slow corner and 0.055 ns at the fast
one, so the lanes came out 0.15 ns early and the top's sign-off failed
setup from ``lane0_sd_data[10]`` into the lane by -0.042 ns. The lane's views
now carry the mean's distance from the midpoint (``jrx_lane_CORNER.mean``),
and the top balances the lanes' clock pins on the midpoint moved by it. The
lanes then lie within 0.033 ns of the top's mean (``make partition-checks``)
and the top's sign-off slack is +0.110 ns.

The first load enable of the converter gates was an OR of all 512 station
outputs. The trunk script took its reads outside the crossbar columns for a
fault, and once it left them on the station registers, the enable missed
the gates' check by 0.22 ns at the top's final report, because the OR
gathered bits from the whole 3.7 mm strip in one cycle. Each bus station
now registers an OR of its lane's word beside the word, and the gates'
enable is the OR of those four bits, so the trunk script is as in 2.1.

With the stations' flags the top came to 191.45 mW (its own cells 41.27 mW),
over its target. Two causes stood out in the power check's instance table
against 2.1's:

- The tree builder had driven the sink clusters with ``sg13g2_buf_8`` (283 of
  361 cells), and the clock tree took 5.58 mW against 3.68 mW in the build
  with the OR of all station bits. Eight registers need no more than a
  ``sg13g2_buf_4``, which the tree now takes for its sink clusters
  (``-sink_clustering_buffer``), and the clock tree took 4.29 mW.
- The OR in front of each station's live flag reads every bit of the lane's
  word. Left to the placer, it put the lanes' output buffers, which drive
  those nets, at 2.03 mW against 0.71 mW in 2.1. It now joins the station's
  band, and they take 1.47 mW.

The top's own cells then came to 39.15 mW and the top to 189.34 mW, with
setup +0.038 ns and hold +0.090 ns at its sign-off's slack check (a
development run); *signoff-9* gives the release's figures.

Three global-route runs of the top with the stations' flags left one or two
edges a track over the adjusted capacity: one Metal3 edge among the trunks
of column 3 at 20% of Metal3 kept back, with or without the select gates'
copies, and a Metal3 and a Metal2 edge at 15% without the copies. With the
select gates copied per column (``CLOCK_GATE_SPAN``) and Metal3 at 15% the
route had no edge over, and so did both runs after it.

Power
-----

.. list-table:: Lane (mW)
   :header-rows: 1

   * - Class
     - 2.1, 150 MHz
     - 2.2, 150 MHz
     - 2.1, 133.33 MHz
     - 2.2, 133.33 MHz
   * - Clock tree
     - 3.357
     - 2.870
     - 3.053
     - 2.610
   * - Sequential
     - 13.504
     - 10.882
     - 12.262
     - 9.877
   * - Combinational
     - 4.150
     - 4.354
     - 3.768
     - 3.954
   * - SRAMs
     - 20.858
     - 19.440
     - 19.404
     - 18.071
   * - Total
     - 41.869
     - 37.546
     - 38.488
     - 34.513

.. list-table:: Top's own cells (mW)
   :header-rows: 1

   * - Class
     - 2.1, 150 MHz
     - 2.2, 150 MHz
     - 2.1, 133.33 MHz
     - 2.2, 133.33 MHz
   * - Clock tree
     - 5.408
     - 4.367
     - 4.817
     - 3.908
   * - Sequential
     - 13.947
     - 11.113
     - 12.492
     - 10.005
   * - Combinational
     - 22.972
     - 23.672
     - 20.831
     - 21.466
   * - Own total
     - 42.327
     - 39.151
     - 38.140
     - 35.379
   * - With the four lanes
     - 209.803
     - 189.336
     - 192.092
     - 173.431

The figures at 133.33 MHz are ``signoff run ... -D grade=133 -D period=7.5
--only power`` on the same layouts, for 2.1 on a build of b6c84fd, whose
150 MHz figures came out equal to its sign-off's. The top's figure at
133.33 MHz is its own cells timed at that clock with each lane at its own
133.33 MHz figure, since the sign-off counts each partition with the power
of the partition's last whole run, which is the 150 MHz one.

Both targets are met: the lane at 37.546 mW against 38.0, and the top at
189.336 mW against 190.0. The lane's sequential power fell by 2.6 mW
and its clock tree by 0.5 mW, the SRAMs by 1.4 mW, while the gates' enable
logic added 0.2 mW of combinational power. At the top the selects' and the
converter register's gating took 2.8 mW of sequential power and 1.0 mW of
clock tree, and the stations' ORs, whose inputs load the lane nets, and the
gates' enables added 0.7 mW of combinational power. The top's margin to its
target is 0.66 mW.

Where the lane's power went
---------------------------

``make power-breakdown`` on the release's sign-off folders (the lane's units,
mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - 2.1
     - 2.2
   * - ``u_fec.u_table``
     - 2.740
     - 0.303
   * - the four SRAMs with their pins' logic
     - 21.477
     - 19.992
   * - ``u_fec.u_decoder``
     - 0.504
     - 0.190
   * - the shared upper clock tree and resets
     - 2.411
     - 2.288
   * - ``u_descrambler``
     - 4.008
     - 3.941
   * - ``u_gearbox``
     - 5.380
     - 5.423

The correction table, whose entries and mask hold on every edge of the
workload, gave most of the saving beside the SRAMs' read port. The lane's 74
gates take 0.141 mW of its clock tree. The breakdown's register-hold step
(``scripts/register_hold.py``) stops on 2.2: it looks for each register's
clock net in the RTL's dump, and the gates that synthesis added have no net
there, so the hold shares and counted SRAM accesses of 2.2 were not
computed.

Not checked
-----------

- The activity comes from a run without cell delays, so glitch power is in
  neither figure, and the gated clocks are simulated without delay.
- The crossbar's broadcast of each station bit to 32 output slots, 19.2 mW
  of the top's own power in *power-1*, stays as it was; a change there
  changes the architecture and the floorplan.
- The power check still reads the SRAMs' accesses from pin duties over the
  whole run. The read port's condition now rests on ``B_MEN`` alone, and
  the write port, whose ``A_MEN`` and ``A_WEN`` are one net, is still
  counted at its duty squared (*power-1*). The accesses of 2.2 were not
  counted on the RTL (above), so the gap between the two readings is not
  known for this release.
