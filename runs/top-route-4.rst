top-route-4: both levels with the LEF's via resistance, spare cells and lane output buffers
==========================================================================================

Release 1.1 rebuilt both levels from the same RTL. Four changes reached the
layouts: the via resistance of every estimate and extraction, spare cells at
both levels, a buffer at each lane output pin of the top, and the logic of
the release window check in the release region. Figures are from the flow's
final reports (max RC for setup, min RC for hold); the sign-off figures of
the same layouts are in signoff-2.rst.

Via resistance
--------------

The flow's extraction gave the top's long nets a quarter of the resistance
that sign-off's extraction found (median ratio 0.27 over 16,613 nets above
100 ohm of the 1.0 top; one 0.48 pF net of the release controller had 274
against 2,287 ohm). The capacitance agreed. The cause is the platform's
layer file, which every stage sources and which sets Via1 to Via4 to 2 ohm a
cut and TopVia1 and TopVia2 to a tenth of the technology LEF's figures. The
router's extraction takes a cut's resistance from the database, which
set_layer_rc writes, while sign-off sets the LEF's figures before it
extracts. On the 1.0 top's database::

    extraction                      net7415 R    median R / sign-off
    router, platform vias           1,478 ohm    0.27
    router, -lef_res                3,543 ohm    0.60
    router, LEF via resistance      4,466 ohm    0.996
    sign-off                        4,492 ohm    1

``flow/via_resistance.tcl`` now reads the cut layers' resistance from the
technology LEF and sets it after the platform's file in every stage
(LAYER_PARASITICS_FILE), in the project's own report sessions and in the
extraction of the three RC corners. Estimates, routed repair, the final
extraction, flat timing, the partition's views and the hand-off SPEF all see
it. The reports also read the SPEF before the constraints, as sign-off does,
because the register that a budget counts from is chosen while the
constraints are read; read afterwards, the flat session had picked a lane
register 0.051 ns before the extracted mean.

Lane
----

With the real via resistance the repairs added about 1,500 um2 and the global
route left 5 edges one track over the adjusted Metal3 capacity at the east
end of band B, where the write data turns west from the east column into the
SRAM pins. Metal3 keeps 40% instead of 50% in the partition, and the final
global route has 0 edges. The ``fec`` and ``read`` spare islands fell in
band A, which then held 70.2% against the 70% that every region is sized
for; islands that fall between SRAMs now go to the side column at the same
height, and band A holds 69.5%.

Top
---

The first top on the new extraction missed setup by 0.220 ns in the final
report (0.453 ns on the routed wires before repair)::

    u_regs.ref_phase[0] (1878, 1122) -> rebuffer3414 0.88 ns -> _39821_ (2772, 975)
      ... _39824_ a221oi_1 1.25 ns ... _39937_ (3213, 963) -> u_release.window_q (1953, 1062)

The window check's gates belonged to no region, and since the placer keeps a
cell outside every group out of the groups' regions, they went to the free
rows at the foot of the strip over lane 3, 1.3 mm from the registers that
feed them and the register that they feed. The release region now takes the
logic in front of its registers (451 cells, 132 um square, against 81 cells
and 102 um before), and the path came out at +0.54 ns after the tree.

The budget check's new load comparison (instance-budgets.rst) found 475 lane
outputs over the 20 fF of the lane's constraints on the 1.0 top, up to 240 fF
on ``sts_`` and ``scan_out``. ``flow/jrx_top/lane_outputs.tcl`` puts a fixed
buffer above each lane output that goes on in the top (556 buffers), after
the grid and off the strap keep-outs. The first version placed a
``sg13g2_buf_4`` in the four lowest rows, row by row, within 60 um of its
pin; where the pins stand a micron apart the later buffers went far along the
row, and the make signoff of that version (commit 3ae471e) failed the budget
check on 24 to 45 ``out_data`` pins per lane, at up to 28.3 fF. Each buffer
is now a ``sg13g2_buf_2`` (2.5 against 3.5 fF of input) on the free site
nearest its pin in eight rows, by horizontal plus vertical distance, and the
largest load is 16.3 fF. The status and scan outputs, whose nets run up to
3.6 mm, keep a ``sg13g2_buf_4``: with a ``sg13g2_buf_2`` one of them loaded
615 fF against its 600 fF limit at sign-off (commit 81683f5). With the buffers the global route had left one
Metal3 edge a track over beside a strap's via stack; the top's Metal3
reserve went from 25% to 20%, and the final global route has 0 edges.

Spare cells are described in the specification (Spare cells). The top's first
plan had a fifth island for the configuration registers at the release
region, where the global route then left an edge over capacity; the
configuration registers share the release and SYSREF islands.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow, final report)
     - 1.0 (a7ae919)
     - 1.1
   * - Lane setup, slow, max RC
     - +0.320 ns
     - +0.150 ns
   * - Lane hold, fast, min RC
     - +0.101 ns
     - +0.057 ns
   * - Lane cells, standard-cell area
     - 12,207, 210,539 um2
     - 12,326, 212,640 um2 (96 spares, 1,575 um2)
   * - Lane insertion, slow / fast
     - 1.18 / 0.49 ns
     - 1.36 / 0.61 ns
   * - Top setup, slow, max RC
     - +0.180 ns
     - +0.522 ns
   * - Top hold, fast, min RC
     - +0.055 ns
     - +0.066 ns
   * - Top cells, standard-cell area
     - 28,522, 390,862 um2
     - 28,747, 398,849 um2 (96 spares, 556 output buffers)
   * - Global route, edges over capacity
     - 0 and 0
     - 0 and 0

The 1.0 figures of the flow came from the platform's via resistance, so they
were kinder than the layouts were; sign-off, which judged both releases,
gave the 1.0 top +0.177 ns.
