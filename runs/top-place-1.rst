top-place-1: the top on four placed partitions
==============================================

The top was synthesized with the lane as a black box (21,481 cells of its
own, 1,733 registers, XBAR_SLOTS = 32) and placed on the abstract of the
placed lane, with ideal clocks.

The plan puts the crossbar in the middle of the strip. Packed there, with the
fanout trees that repair built from the bus stations, the top's global route
overflowed 108,916 gcell edges and 16.5% of the die was over capacity. The
congestion map showed the crossbar's local wiring, not the 512 nets across
the centre line, as the cause: at the centre line 403 nets cross on Metal3 and
417 on Metal5, against 748 tracks each.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflowed edges
     - Die over 100%
   * - Crossbar packed at the centre, fanout trees from repair
     - 108,916
     - 16.5%
   * - Columns spread along the strip, one per converter
     - 102,208
     - 17.4%
   * - Plus one trunk per station bit and a repeater per column
     - 19,926
     - 4.7%
   * - Plus fixed SerDes port buffers, no rows in channels
     - 646
     - 2.8%
   * - Final, on the 889 um lane
     - 1,101
     - 2.5%
   * - Centred crossbar with trunks, for comparison
     - 3,141
     - 5.0%

The final run keeps the bus stations at the centre and puts each converter's
crossbar column under its own pins (design review R3-2). Its results:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells / area after placement
     - 26,041 / 367,734 um2
   * - Strip utilization
     - 30.8%
   * - WNS / TNS slow, func
     - +0.536 / 0 ns
   * - WNS slow, shift
     - +1.55 ns
   * - Worst func path
     - ``u_regs.emb_len`` to ``u_release.rel_run``, 27 levels
   * - Crossbar select to ``dac_data``
     - +2.39 ns
   * - Lane bus to bus station
     - +3.87 ns

The 1,101 edges left lie in crossbar columns 1 to 3, and the lanes' views
had no clock tree. Both are open for the routed top.
