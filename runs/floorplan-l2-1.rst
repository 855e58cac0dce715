floorplan-l2-1: the two-lane top from synthesis to its routed layout
===================================================================

The two-lane top ``jrx_top_l2`` was built with ``make l2-final`` and
``make l2-flat-timing`` at both grades, on the released lane's abstract and
layout views, at six threads. It is the first layout of the derivative. Its
routed DEF has the sha256 52a6c90f..., and a second build in a folder of its
own gave the same file.

Outline and strip height
------------------------

The outline follows from the partition's LEF (887.04 by 929.88 um) with the
full link's margins:

- Width: 2 x 30.24 um edge margin, two partitions and one channel of
  39.84 um, 1,874.40 um.
- Height: 20 um for the SerDes port buffers, 929.88 um of partition, a 20 um
  channel and a strip of 230 um, rounded up to 318 rows of 3.78 um,
  1,202.04 um.
- Die 2,253,104 um2 against the limit of 2,330,000 um2, which would allow a
  strip of 269 um.

We derived the strip from what it must hold, measured on placements and
global routes of this flow at three heights:

- West pins. The 107 west ports (the register port, SYSREF, the clocks and
  resets, and 2 x 11 scan ports) take 224.7 um at the full link's 2.10 um,
  five horizontal tracks each. The strip's rows start at y = 971.46 um, and
  with a strip of 230 um they reach 1,198.26 um (226.8 um), about the least
  that keeps that pitch without pins beside lane 0. Below 228.4 um the die
  loses a row and the pins would need four tracks each or places beside
  lane 0.
- Cells. At 230 um the top's own cells after placement fill the strip's
  rows to 31.9%, against 32.4% in the full link's strip.
- Tracks. At the crossbar's centre line 215 nets cross on Metal3 and 247 on
  Metal5, against 559 tracks on each (38% and 44%). The specification plans
  the full link's strip at 41% for its crossing nets alone and 43 to 58%
  with the local wiring (*Zarasai-JRX specification*, Top floorplan). The 256 trunks from the two stations are about half of the
  crossings here; the rest is the local wiring of the columns and of the
  release region over the centre line.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip 269 um
     - Strip 230 um (kept)
     - Strip 220 um
   * - Die
     - 2,323,956 um2
     - 2,253,104 um2
     - 2,231,848 um2
   * - Strip utilization after placement
     - 27.5%
     - 31.9%
     - 33.6%
   * - Centre line, Metal3 / Metal5
     - 33% / 39%
     - 38% / 44%
     - 42% / 47%
   * - West pin pitch
     - 2.10 um
     - 2.10 um
     - 1.68 um
   * - First global route, edges over
     - 1,186
     - 1,550
     - 1,685
   * - Final global route, edges over
     - 0
     - 0
     - 0
   * - Setup, slow corner, at global route
     - +0.105 ns
     - +0.076 ns
     - +0.063 ns
   * - Setup / hold at the final stage
     - +0.081 / +0.082 ns
     - +0.128 / +0.095 ns
     - not run

The 269 um layout was routed and timed first, with the same scripts, and its
figures are those of that run. The 220 um trial stopped at the global route.

Pins and regions
----------------

The SerDes ports stand under their partition's ``sd_`` pins. The converter
bus takes the north edge in channel order at 7.20 um (258 pins), with
``dac_valid`` and ``core_clk`` between converters 1 and 2 and ``core_clk``
at the centre. The west edge holds, from the top down, ``core_rst_n``,
``sysref``, ``reg_clk``, ``reg_rst_n``, the register port and the test
ports at 2.10 um, from y = 1,197.42 um down to 974.82 um.

Each crossbar column ends midway between its converter's last pin and the
next converter's first, so that it stands under its own 64 pins. Column 0
starts east of the register block and is the narrowest. The release region
stands over the west edge of lane 1, inside column 2. Each reset
synchronizer takes one row at the west edge level with its pin, and both
stages stand side by side at most 45.6 um from the pin.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Cells after placement
     - Density
     - Fullest 25 um bin
   * - ``station_0``, ``station_1``
     - 861 x 38 um
     - 10,124 / 9,712 um2
     - 31.1% / 29.9%
     - 82.4% / 91.4%
   * - ``register_block``
     - 231 x 159 um
     - 20,274 um2
     - 55.3%
     - 98.1%
   * - ``crossbar_0``
     - 230 x 159 um
     - 16,328 um2
     - 44.7%
     - 79.5%
   * - ``crossbar_1`` to ``crossbar_3``
     - 468 x 159 um
     - 16,945 / 24,444 / 16,101 um2
     - 22.8% / 32.9% / 21.7%
     - 73.7% / 105.7% / 75.5%
   * - ``converter_registers``
     - 1,865 x 30 um
     - 17,870 um2
     - 31.7%
     - 74.9%
   * - ``release``
     - 110 x 110 um
     - 9,585 um2
     - 79.8%
     - 97.8%

Column 2's figures include the release region, which lies inside it.

Cells
-----

The first synthesis gives the top 6,834 cells of its own (959 registers,
951 buffers, 6 clock gates, 104,286 um2), against the plan's estimate of
9,000. The full link's first synthesis gave 21,712. The layout adds 1,024
trunk repeaters, 270 SerDes port buffers and 278 lane output buffers before
placement, 8,976 cells after it and 10,479 (156,289 um2) at the final stage.

Scan
----

The flow stitched chain 8 with 441 flops, chain 9 with 442 (both on
``core_clk``) and chain 10 with 76 (``reg_clk``). Each lane chain holds
about 456 flops, so the top's two core chains are no longer than the lanes'
and a load takes as long as the lanes need. More top chains would not
shorten it, and each pair of scan ports costs the west edge 4.2 um, so the
RTL's count of three stands.

Cause and fix
-------------

The check of the placed top first failed on the reset synchronizers: their
regions were released before legalization, which put the two stages of each
on two rows. They are now set side by side on the row of their pin after
global placement and fixed (``post_global_place.tcl``). Set at the row's
west end, they fell under the first TopMetal1 strap's keep-out and stopped
the detailed placer, so they start at the first stretch that no blockage
crosses.

The clock tree builder hung the ten cluster buffers of ``reg_clk``, which has
no clock gate at this top, on the port's own net, and the full link's
``port_clock_gates.tcl`` stopped on it. The loads of such a net now go behind
two buffers of five loads each (``port_clock_loads.tcl``).

After the tree both lanes' flops lay about 0.26 ns before the top's mean at
the slow corner. The full link's balance added one buffer each and stopped
with the fast corner within 0.02 ns, which left them 0.14 ns early, and the
SerDes inputs, whose nets are held, missed setup on the global routes at
``u_lane1/sd_data[10]`` by 0.10 ns and at ``u_lane0/sd_data[10]`` by
0.09 ns (strip of 269 um). A second balance at the slow corner
(``lane_clock_slow.tcl``) adds buffers in front of a lane's ``core_clk`` pin
while it is early there and its fast corner stays within 0.1 ns late. With
a target of 0.05 ns early, lane 0 stayed 0.032 ns early and missed by
0.019 ns at the final stage, so the target is 0.01 ns. At 230 um the clock
stage logs for lane 0:

.. code-block:: text

   lane clock: u_lane0 -0.146 ns slow, -0.023 ns fast from the top's mean
   lane clock: u_lane0 with 1 more sg13g2_buf_2, -0.032 ns slow, +0.024 ns fast
   lane clock slow: u_lane0 with 1 more sg13g2_buf_2, +0.064 ns slow, +0.065 ns fast

.. list-table::
   :header-rows: 1

   * - Strip 269 um, func, setup slow / hold fast
     - Full link's balance
     - Target 0.05 ns
     - Target 0.01 ns
   * - Clock tree, placement parasitics
     - -0.132 / +0.018 ns
     - not run
     - not run
   * - Global route
     - -0.095 / +0.066 ns
     - +0.002 / +0.086 ns
     - +0.105 / +0.089 ns
   * - Final, extracted
     - not run
     - -0.019 / +0.082 ns
     - +0.081 / +0.082 ns

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (strip of 230 um)
     - Value
   * - Global route, first route / final route
     - 1,550 edges over / 0 edges over
   * - Detailed route
     - 0 violations, 0 antenna violations
   * - Final stage, func, setup slow / hold fast
     - +0.128 / +0.095 ns
   * - Final stage, shift, setup slow / hold fast
     - +2.307 / +0.095 ns
   * - Flat timing at 6.667 ns, setup / hold, worst of both modes
     - +0.074 / +0.049 ns
   * - Flat timing at 7.5 ns, setup / hold, worst of both modes
     - +0.907 / +0.049 ns
   * - Top's insertion, slow / fast, mean of 895 flops
     - 1.915 / 0.803 ns
   * - Lanes' flops from the top's mean, flat, slow / fast
     - +0.093 and +0.078 / +0.070 and +0.063 ns

The final stage report in func:

.. code-block:: text

   setup slow: WNS 0.128 ns, TNS 0.000 ns
   hold fast: WNS 0.095 ns, TNS 0.000 ns
   lane slow u_lane0: core_clk pin 0.605 ns, view insertion 1.414 ns, lane flops 2.018 ns, +0.103 ns from the top's mean
   lane slow u_lane1: core_clk pin 0.593 ns, view insertion 1.411 ns, lane flops 2.004 ns, +0.089 ns from the top's mean

The flat worst setup and hold both lie inside the lanes and equal the full
link's. In the router's final global route Metal5 is the fullest layer at
35% of its resources, Metal3 at 31% and Metal2 at 23%.

The congestion picture (``doc/images/jrx_top_l2_congestion.png``) is
OpenROAD's own global route of the clock-built and repaired placement of
this run (the DEF of ``5_1_grt``), with the flow's layer adjustments. That
route also leaves no edge over capacity and uses 25.6% of the resources. Of
the strip's 7,800 gcells 51 are at full use: 27 in column 1, 17 around the
release region over the channel and 7 in column 2. The layout
picture is ``doc/images/jrx_top_l2.png``.

Sign-off
--------

``signoff run signoff/jrx_top_l2.toml --only timing,logic,layout,decks``
with ``-D lane_views=build/jrx_lane/views`` passed all 22 checks of those
groups on this layout, and ``--only levels,lock,rebuilt`` passed ``levels``
and ``lock`` against the lane's own passing sign-off. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner, func / shift
     - +0.246 / +2.308 ns
   * - Hold, fast corner, func / shift
     - +0.102 / +0.102 ns
   * - Clock skew, port registers from the mean
     - 0.088 ns, 0.029 ns
   * - Static IR drop
     - 0.886% (10.6 mV), limit 1.5%
   * - Router markers, DRC, LVS
     - 0, passed, passed
   * - Power at the workload, 150 MHz
     - 88.55 mW, of which 75.09 mW the two partitions' estimate

Not checked
-----------

- The lane's final views have not been built, so the flow and the sign-off
  groups ran with its layout views (``build/jrx_lane/views``). The
  configuration names the final views, as the full link's does.
- The bench part of sign-off (design, bench, coverage, mutants, gatesim) and
  the goals, faults and record checks, which take the bench's figures, were
  not run here.
