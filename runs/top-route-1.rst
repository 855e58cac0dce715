top-route-1: the top to GDS, and flat timing
============================================

From the clock tree on, the top reads the routed lane's views. The tree
builder takes each partition's insertion delay from its timing view and
delivers the partition clock pins early, so that the partitions' flops share
the top's mean arrival.

.. list-table::
   :header-rows: 1

   * - Clock (routed)
     - Slow
     - Fast
   * - Top flops, mean (range)
     - 2.055 ns (2.026 to 2.083)
     - 0.885 ns (0.868 to 0.902)
   * - Partition ``core_clk`` pins
     - 0.553 to 0.572 ns
     - 0.241 to 0.262 ns
   * - Partition flops against the top's mean, flat
     - -0.035 to -0.020 ns
     - -0.007 to +0.013 ns

The placed top of top-place-1 left 1,101 gcell edges over capacity in crossbar
columns 1 to 3. The congestion map showed why: the buses of lanes 0 and 3 ran
to the central bus stations beside the 512 trunks, over three columns on each
side, and the shadow-select readback ran on to the west end. That was about
1,100 nets per cut against about 1,100 usable horizontal tracks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over capacity
     - Track use
   * - top-place-1 as it was
     - 1,101
     - 55%
   * - Bus stations over their lanes, trunks from each station bit
     - 77
     - 43.8%
   * - Plus port buffers in their edge's region, groups released after
       placement
     - 50
     - 37.8%
   * - Plus keep-outs under the TopMetal1 straps
     - 10
     - 38%

At the end of global routing 9 edges stay one track over their adjusted
capacity, all with free tracks beside them. A full reroute of 200 rounds made
it 13, so we went on to detailed routing, which finished with 0 violations.
The antenna check reports 0 after global and detailed routing, with 1,159
diodes, 592 of them beside partition inputs and 566 beside gates that
partition outputs drive. The stricter antenna deck of the kit first found 14
gates over the limit (up to a ratio of 282 at the SerDes output buffers) and
reports 0 since the second set of diodes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func slow / fast
     - Hold func slow / fast
     - Setup shift slow
   * - After the tree
     - +0.375 / +1.697
     - +0.074 / -0.008
     - +0.375
   * - After global route
     - +0.663 / +1.713
     - +0.218 / +0.047
     - +0.663
   * - Routed, extracted
     - +0.738 / +1.718
     - +0.228 / +0.051
     - +0.738

Hold is repaired once, after global route: repairing it after the tree, while
the lanes still ran early, added 1,600 hold buffers.

Flat timing (``make flat-timing``) reads both routed netlists, the top's SPEF
and each lane's with ``read_spef -path``:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS
     - Hold WNS
   * - func slow
     - +0.673
     - +0.192
   * - func fast
     - +1.706
     - +0.032
   * - shift slow
     - +0.738
     - +0.192
   * - shift fast
     - +4.731
     - +0.032

TNS is 0 in every session. The flat hold of 32 ps at the fast corner is on
the converter outputs and uses the flow's nominal extraction, not sign-off's
minimum RC. 1,171 antenna diodes named in the SPEF files are not in the
routed netlists, so their load (about 1.1 fF each) is left out of flat timing.
A sign-off run of the top with the slack, electrical and clocks checks passed
all three, with setup slack +0.179 ns (the register-port read crossing,
bounded at 7.5 ns) and hold +0.068 ns. Metal density fill, DRC and LVS of
the top were not run in this record.
