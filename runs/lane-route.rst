lane-route-1 and lane-route-2: lane to GDS, then the 52% outline
=================================================================

Both runs built the clock tree on the clock gate's output (1,805 sinks,
depth 7, leaves of at most 8), repaired at both corners with a hold margin of
0.1 ns, routed Metal1 to Metal5, repaired antennas and filled.

lane-route-1 kept the first outline and reached 39.5% utilization. One gcell
edge stayed over capacity, which the router cleared. We then derived the
outline from the area after the tree: the SRAMs take 385,066 um2, and the
standard cells about 208,000 um2 at 52% need about 400,000 um2 more. The side
columns are set by routing and the south region by the write path.

.. list-table::
   :header-rows: 1

   * - Side column width
     - Result at global route
   * - 66 um
     - 625 edges over capacity
   * - 81 um
     - 4 edges over capacity
   * - 83 um
     - clean, with the Metal2 adjustment at 0.55

A south region of 100 um left 2 edges over capacity, and 106 um routed.
lane-route-2 is the result, 889.44 x 933.66 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-route-2
   * - Core less SRAMs (um2)
     - 532,956
     - 406,830
   * - Routed cells / area (um2)
     - 12,200 / 210,340
     - 12,090 / 208,233
   * - Utilization
     - 39.5%
     - 51.2%
   * - Setup WNS slow / fast (ns)
     - +0.599 / +1.524
     - +0.568 / +1.510
   * - Hold WNS slow / fast (ns)
     - +0.155 / +0.051
     - +0.226 / +0.092
   * - Insertion slow / fast (ns)
     - 1.328 / 0.591
     - 1.459 / 0.636
   * - Flop skew slow / fast (ns)
     - 0.064 / 0.046
     - 0.093 / 0.052
   * - Router markers / antenna faults
     - 0 / 0
     - 0 / 0

From the final report of lane-route-2::

    cells 12090, standard-cell area 208233 um2, utilization 51.2% of 406830 um2 (core less SRAMs)
    setup slow: WNS 0.568 ns, TNS 0.000 ns
    hold fast: WNS 0.092 ns, TNS 0.000 ns
    clock slow: insertion 1.459 ns (mean of 1797 flops), flops 1.402 to 1.495 ns (skew 0.093), SRAMs 1.405 to 1.453 ns

Hold into SRAM 3's ``A_ADDR[0]`` went from +0.1 ns at global route to -5 ps
once extracted; the repair pass on extracted wires after routing fixed it.

The insertion delay is 1.46 ns at the slow corner, above the specification's
1.3 ns. The timing views carry the measured value, which the top uses.

A sign-off run of lane-route-2 with the logic, timing and layout groups
(``signoff run signoff/jrx_lane.toml --only logic,timing,layout``) passed all
20 checks it ran: setup slack +0.600 ns, hold +0.098 ns, 37.9 mW, static drop
within the 1.5% limit. DRC, LVS and the function group were not run in it.
