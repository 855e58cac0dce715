lane-place-1: first placement of the lane
=========================================

The first synthesis of the full lane RTL gave 9,255 cells (1,797 registers,
901 buffers), against the plan's estimate of 14,000 for the partition. The
FEC datapath is about 4,350 of them. We placed it in the plan's outline of
929.76 x 1,031.94 um with the SRAM column in facing pairs and scan flops
swapped in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement
     - 11,361
   * - Utilization (core less SRAMs)
     - 37.3%
   * - WNS / TNS, slow, ideal clocks
     - +0.454 / 0 ns
   * - Scan chains
     - 449, 449, 449, 450 flops
   * - Density, band A / band B / south / west / east
     - 65.4 / 56.9 / 40.7 / 38.1 / 51.0%

Without a setup repair after detailed placement, the reset tree missed
recovery by 1.0 ns: ``rst_n`` and ``test_mode`` fan out to about 1,800
asynchronous resets through one gate. The flow now repairs after detailed
placement and legalizes again.

The outline was not the 52% outline, which follows from the placed area. The
next run shrinks it (lane-route.rst). Hold was not repaired or checked here,
and a hold miss of about -0.5 ns into the SRAM's ``A_DIN`` showed at the fast
corner.
