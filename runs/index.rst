Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and at the fast corner for hold, in ns. Placement rows use ideal clocks.
Overflow is the count of global-route gcell edges over capacity, and DRC the
router's markers. Area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - lane-place-1
     - jrx_lane
     - placement, 929.76 x 1,031.94 um
     - +0.454
     - 0
     - not run
     - not run
     - not run
     - 198,630
     - lane-place-1.rst
   * - lane-route-1
     - jrx_lane
     - routed and extracted, 929.76 x 1,031.94 um
     - +0.599
     - 0
     - +0.051
     - 1
     - 0
     - 210,340
     - lane-route.rst
   * - lane-route-2
     - jrx_lane
     - routed, GDS, views, 889.44 x 933.66 um
     - +0.568
     - 0
     - +0.092
     - 0
     - 0
     - 208,233
     - lane-route.rst
   * - top-place-1
     - jrx_top
     - placement on the placed lane's abstract
     - +0.536
     - 0
     - not run
     - 1,101
     - not run
     - 367,734
     - top-place-1.rst
   * - top-route-1
     - jrx_top
     - routed, GDS, on the routed lane views
     - +0.738
     - 0
     - +0.051
     - 9
     - 0
     - 375,133
     - top-route-1.rst
   * - top-route-2
     - jrx_top
     - routed, GDS, signed off
     - +0.571
     - 0
     - +0.076
     - 9
     - 0
     - 387,572
     - top-route-2.rst
   * - lane-route-3
     - jrx_lane
     - routed, GDS, views, 887.04 x 929.88 um, maximum / minimum RC
     - +0.320
     - 0
     - +0.101
     - 0
     - 0
     - 210,539
     - lane-route-3.rst
   * - top-route-3
     - jrx_top
     - routed, GDS, on lane-route-3's views, maximum / minimum RC
     - +0.180
     - 0
     - +0.055
     - 0
     - 0
     - 390,862
     - top-route-3.rst
   * - instance-budgets-1
     - flat
     - budgets of the four instances on top-route-2
     - +0.166 (flat)
     - 0
     - +0.054 (flat)
     - not run
     - not run
     - not run
     - instance-budgets.rst
   * - instance-budgets-2
     - flat
     - budgets of the four instances on top-route-3, passed
     - +0.180 (flat)
     - 0
     - +0.049 (flat)
     - not run
     - not run
     - not run
     - instance-budgets.rst
   * - signoff-1
     - both
     - make signoff from a clean checkout of a7ae919, SIGNOFF PASS at both levels
     - lane +0.394, top +0.177 (sign-off)
     - 0
     - lane +0.111, top +0.069 (sign-off)
     - 0
     - 0
     - see the level rows
     - signoff-1.rst
   * - model-vs-flat-1
     - flat
     - the lane's views with the top's hand-off SDC against flat on a7ae919,
       both modes at both corners; kinder by up to 0.010 ns, fails
     - +0.180 (flat)
     - 0
     - +0.053 (flat)
     - not run
     - not run
     - not run
     - model-vs-flat.rst
   * - mutant-draws-1
     - both
     - mutants check, draws 2 and 3, with draw 3 under the bar at both levels
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutant-draws.rst
   * - occupancy-1
     - both
     - buffer occupancy in the twelve runs (largest 163 entries at E = 8) and its proof at every E
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - occupancy.rst
   * - top-route-4
     - both
     - via resistance of the LEF, spare cells, lane output buffers, release logic in its region
     - lane +0.150, top +0.522 (flow)
     - 0
     - lane +0.057, top +0.066 (flow)
     - 0
     - 0
     - 212,640 / 398,849 um2 cells
     - top-route-4.rst
   * - signoff-2
     - both
     - make signoff from a clean checkout of 7c15b75, SIGNOFF PASS at both levels
     - lane +0.223, top +0.570 (sign-off)
     - 0
     - lane +0.086, top +0.087 (sign-off)
     - 0
     - 0
     - see the level rows
     - signoff-2.rst
   * - masks-selftest-1
     - jrx_top
     - mask comparison of 1.2 with 1.1 (Metal2 to Metal5 and Via1 to Via4 differ, no base layer) and its self-test, 6 of 6 cases
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - masks-selftest.rst
   * - eco-route-1
     - jrx_top
     - release 1.2: SYSREF_SEEN in 7 spare cells of the routed 1.1 top, 19 nets routed again, no cell added, removed or moved
     - +0.522 (flow)
     - 0
     - +0.066 (flow)
     - not run (incremental)
     - 0
     - 398,849
     - eco-route-1.rst
   * - signoff-3
     - both
     - make signoff from a clean checkout of 0c534fa, SIGNOFF PASS for the lane, the 1.1 top and the 1.2 top
     - lane +0.223, top +0.570 (sign-off)
     - 0
     - lane +0.086, top +0.087 (sign-off)
     - 0
     - 0
     - see the level rows
     - signoff-3.rst
   * - correlation-1
     - both
     - causes of the flow's and flat timing's differences from sign-off, traced on the 1.2 layout: the Liberty revision, the reference pin of the port budgets, the extraction engine; make correlation within 3 ps (lane) and 14 ps (top) on 1.3, failing on the 1.2 scripts
     - lane +0.177, top +0.665 (sign-off 1.3)
     - 0
     - lane +0.071, top +0.089 (sign-off 1.3)
     - not run
     - not run
     - see the level rows
     - correlation-1.rst
   * - model-vs-flat-2
     - both
     - the lane's final views and the hand-off SDC against flat on 1.3: kinder by up to 0.028 ns on hold where the lane's first cells lie 150 to 616 um from the pin; fails
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - model-vs-flat-2.rst
   * - signoff-4
     - both
     - make signoff from a clean checkout of 1f411b8 (release 1.3, the 1.2 layout), SIGNOFF PASS for the lane, the 1.1 top and the 1.2 top, make correlation passing
     - lane +0.177, top +0.665 (sign-off)
     - 0
     - lane +0.071, top +0.089 (sign-off)
     - 0
     - 0
     - see the level rows
     - signoff-4.rst
   * - port-cells-1
     - jrx_lane
     - routed: one fixed cell within 21 um of every port but the clock (the 1.3 lane fails the new check on 166 of 288 ports); six cell choices laid out, the delay cell on the SerDes inputs kept; utilization 53.04%, over the check's 53.0%
     - +0.140 (flow)
     - 0
     - +0.072 (flow)
     - 0
     - 0
     - 212,873
     - port-cells-1.rst
   * - model-vs-flat-3
     - both
     - the 1.4 lane's final views with a 2 ps guard band and the hand-off SDC against flat: never kinder, at most 6 ps more pessimistic; the 1.3 views fail the same check (+0.028, -0.037 ns)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - model-vs-flat-3.rst
   * - mutant-draws-2
     - both
     - mutants check, default draw and draw 3 on 066cb96 (28 and 25 of 30 at the top, 30 and 25 at the lane), and make formal-mutants: of 16 survivors 4 proved equal in both modes, 2 in functional mode only, 1 caught by bench-saturation, 9 open
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutant-draws-2.rst
   * - signoff-5
     - both
     - make signoff from a clean checkout of cc47f18 (release 1.4, laid out afresh), SIGNOFF PASS for the lane and the top, every project check passing but the partition utilization (53.04%), make handoff and make handoff-flat passing, routed DEFs equal to the development build
     - lane +0.239, top +0.645 (sign-off)
     - 0
     - lane +0.079, top +0.111 (sign-off)
     - 0
     - 0
     - see the level rows
     - signoff-5.rst
   * - area-1
     - jrx_lane
     - the routed 1.4 lane's standard-cell area by origin, adding up to the utilization's 212,873 um2 (53.04%), and the slack of each added group on placement estimates (the scan swap costs 26,084 um2, hold delay buys 0.41 ns of hold for 0.33 ns of setup, and the 76 hold cells before output ports buy none that is needed)
     - +0.116 (estimates)
     - 0
     - +0.094 (estimates)
     - not run
     - not run
     - 212,873
     - area-1.rst
   * - area-recovery-1
     - jrx_lane
     - routed and extracted in experiment builds: the SRAM pins that the function ignores share 108 tie cells, the side columns capped by partial blockages (caps 55 to 95 laid out, 85 kept), and power recovery before the final global route; 205,744 um2 (51.26%) and 38.603 mW, where the ties alone left 32 edges over the adjusted capacity in the side columns
     - +0.180 (flow)
     - 0
     - +0.103 (flow)
     - 0
     - 0
     - 205,744
     - area-recovery-1.rst
   * - signoff-6
     - both
     - make signoff from a clean checkout of 05d350e (release 1.5, partition at 51.26%), SIGNOFF PASS for the lane and the top and every project check passing, make handoff and make handoff-flat passing, routed DEFs equal to the development build of 94b5dcd, release 1.4 rebuilt byte-equal from cc47f18
     - lane +0.271, top +0.430 (sign-off)
     - 0
     - lane +0.103, top +0.096 (sign-off)
     - 0
     - 0
     - lane 205,744, top 395,136
     - signoff-6.rst
   * - grade-150-1
     - both
     - the 1.5 layouts timed at 6.667 ns by path class (lane -0.568, top -0.403, flat -0.568 ns), then routed and extracted in experiment builds: the period alone (lane -0.234 ns, 15 endpoints), clock branches for the port registers and SRAMs (rejected, -0.944 ns after the tree, 5 edges over), and the SerDes port registers beside their port cells (lane +0.095, top and flat +0.183 ns); with the bench at 6.667 ns, realign and remap fail on their own scheduling
     - lane +0.095, top +0.183 (sign-off)
     - 0
     - lane +0.061, top +0.094 (sign-off)
     - 0
     - 0
     - lane 205,591, top 407,055
     - grade-150-1.rst
   * - signoff-7
     - both
     - make signoff from a clean checkout of aaad57c (release 2.0, 150 MHz), SIGNOFF PASS for the lane and the top at 6.667 ns and every project check passing, flat timing at 6.667 and 7.5 ns, make handoff and make handoff-flat passing for both grades, routed DEFs equal to the development build, release 1.5 rebuilt byte-equal from 05d350e
     - lane +0.095, top +0.183 (sign-off)
     - 0
     - lane +0.061, top +0.094 (sign-off)
     - 0
     - 0
     - lane 205,591, top 407,055
     - signoff-7.rst
   * - bench-phases-1
     - both
     - the testbench only, on the 2.0 layout: aimed register requests planned from both clocks' edge times, all twelve runs passing at 6.667 and 7.5 ns and at eight reg_clk phases and +-500 ppm (264 runs), the aim check failing on requests raised a cycle late, mutant draws as in 2.0 after two new steps, no survivor caught across the clockings
     - not timed (layout of 2.0)
     - 
     - 
     - 
     - 
     - 
     - bench-phases-1.rst
   * - signoff-8
     - both
     - make signoff from a clean checkout of b6c84fd (release 2.1, the bench at 6.667 ns), SIGNOFF PASS for the lane and the top and every project check passing, the bench at 7.5 ns and across reg_clk phases passing, routed DEFs byte-equal to release 2.0
     - lane +0.095, top +0.183 (sign-off)
     - 0
     - lane +0.061, top +0.094 (sign-off)
     - 0
     - 0
     - lane 205,591, top 407,055
     - signoff-8.rst
   * - power-1
     - both
     - the sign-off's power on release 2.1 broken down by unit, class and register group on the workload, with the SRAM accesses counted on the RTL (make power-breakdown): lane 41.869 mW, of which the SRAMs 20.858, top 209.803 mW
     - not timed (layout of 2.0)
     - 
     - 
     - 
     - 
     - 
     - power-1.rst
   * - power-2
     - both
     - the power release's development runs: six lane clock trees with the gates (one passed sign-off's slack and clocks: listed gated nets, no balance, the read data register ungated), the top with the lanes balanced on their mean arrival, the stations' live flags, the reg_clk port's gates behind a buffer, the select gates copied per column, Metal3 at 15% (0 edges over), buf_4 sink clusters and the stations' ORs in their bands (top 191.45 to 189.34 mW)
     - lane +0.012, top +0.038 (sign-off slack, development)
     - 
     - lane +0.049, top +0.090 (development)
     - 0
     - 
     - lane 204,866
     - power-2.rst
   * - signoff-9
     - both
     - make signoff from a clean checkout of 2ffd751 (release 2.2, power recovery), SIGNOFF PASS for the lane and the top and every project check passing, flat timing at 6.667 and 7.5 ns, formal-power passing, lane 37.546 mW and top 189.34 mW at 150 MHz
     - lane +0.012, top +0.038 (sign-off)
     - 0
     - lane +0.049, top +0.090 (sign-off)
     - 0
     - 0
     - lane 204,866, top 405,912
     - signoff-9.rst
   * - floorplan-l2-1
     - jrx_top_l2
     - the two-lane top from synthesis to its routed layout, strips of 269, 230 (kept) and 220 um compared at placement and global route, die 1,874.40 x 1,202.04 um, the lanes' clocks balanced at the slow corner too, sign-off groups timing, logic, layout and decks passing on the lane's layout views
     - +0.128 (flow's final stage), +0.246 (sign-off slack)
     - 0
     - +0.095 (flow), +0.102 (sign-off)
     - 0
     - 0
     - 156,289
     - floorplan-l2-1.rst
   * - signoff-10
     - all three
     - make signoff from a clean checkout of 3abefe6 (release 3.0, the two-lane derivative), SIGNOFF PASS for the lane, the full link and jrx_top_l2, every project check of both products passing, the lane's and the full link's DEFs equal to 2.2's, jrx_top_l2 at 88.55 mW at 150 MHz
     - lane +0.012, top +0.038, jrx_top_l2 +0.242 (sign-off)
     - 0
     - lane +0.049, top +0.090, jrx_top_l2 +0.102 (sign-off)
     - 0
     - 0
     - lane 204,866, top 405,912, jrx_top_l2 156,289
     - signoff-10.rst
   * - signoff-11
     - all three
     - make signoff from a clean checkout of e071adb (release 3.1, the crossbar's word count in the E of the output's release and the register side's synchronizer of the core reset), both tops laid out again, SIGNOFF PASS for the lane, the full link and jrx_top_l2, every project check of both products passing, the full link at 189.84 mW at 150 MHz
     - lane +0.012, top +0.077, jrx_top_l2 +0.172 (sign-off)
     - 0
     - lane +0.049, top +0.089, jrx_top_l2 +0.103 (sign-off)
     - 0
     - 0
     - lane 204,866, top 409,869, jrx_top_l2 155,211
     - signoff-11.rst
   * - signoff-12
     - all three
     - make signoff from a clean checkout of cf6e5b0 (release 3.2, the register port's access term that a core reset can end but never raise), both tops laid out again, SIGNOFF PASS for the lane, the full link and jrx_top_l2, every project check of both products passing, the full link at 189.28 mW at 150 MHz
     - lane +0.012, top +0.066, jrx_top_l2 +0.200 (sign-off)
     - 0
     - lane +0.049, top +0.112, jrx_top_l2 +0.109 (sign-off)
     - 0
     - 0
     - lane 204,866, top 405,908, jrx_top_l2 154,917
     - signoff-12.rst
   * - top-3.3-first
     - jrx_top
     - routed, the first layout of release 3.3's register port with one band of converter registers along the north edge: converter 6's bit 1 register 500 um from its pin, its gate copied six times, the top's own cells at 40.47 mW, over the 190 mW target with the lanes
     - +0.122 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0
     - 408,779
     - signoff-13.rst
   * - signoff-13
     - all three
     - make signoff from a clean checkout of 30b7684 (release 3.3, the register port's acknowledge one core_clk edge after the access, the converter registers in a band per converter), both tops laid out again, SIGNOFF PASS for the lane, the full link and jrx_top_l2, every project check of both products passing, the full link at 186.03 mW at 150 MHz on a workload 3% longer
     - lane +0.012, top +0.085, jrx_top_l2 +0.224 (sign-off)
     - 0
     - lane +0.049, top +0.111, jrx_top_l2 +0.064 (sign-off)
     - 0
     - 0
     - lane 204,866, top 407,394, jrx_top_l2 154,591
     - signoff-13.rst
