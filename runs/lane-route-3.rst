lane-route-3: the partition at its limit outline, timed at the sign-off's RC corners
===================================================================================

The locked limits now hold the partition's die to at most 826,000 um2, which
is 52% utilization of lane-route-2's 208,233 um2 of routed cells beside the
SRAMs with the present core margins. lane-route-2 was 830,435 um2.

Outline
-------

We took the area from the side columns and the south region, which had the
most room, and kept the bands, which sat near their 70% limit:

- The side columns went from 83 to 82 um, two sites fewer across the die.
- The south region went from 106 to 98.4 um. Band B gained one row
  (111 to 114.8 um), because it reached 70.3% once the scan ports' functional
  budget was tightened (see below).
- The die is 887.04 by 929.88 um, 824,841 um2.

The pin strip was tried one row lower as well. Its cells then moved into
band A, which reached 70.0%, so the pin strip kept its 30 um.

RC corners
----------

Sign-off times the slow corner with the nominal capacitance times 1.12 and
the fast corner with times 0.88, with the same resistance. lane-route-2's
flow repaired and reported everything on the nominal extraction. The flow
now writes the two corner rule files at run time from the platform's rules
(``flow/rc_corner.awk``), and uses them for:

- the routed repair, once at maximum capacitance and once at minimum;
- the final extraction of three SPEF files, ``jrx_lane_max.spef``, ``_typ``
  and ``_min``;
- the final report, flat timing and each corner's timing view, each from the
  SPEF of its own corner.

An extraction with the scaled rules gave every net 1.120 times its nominal
capacitance and unchanged resistance (10,676 nets over 1 fF). That matches
sign-off's own SPEF, which differs from the nominal one only in its
``*C_UNIT`` line.

Other changes
-------------

- The repaired design is routed once more from scratch after the repairs at
  global route (``tools/final_global_route.tcl``). The incremental routes had
  left one to four edges one track over their adjusted capacity; in this
  layout the first full route left none.
- The lane SDC's scan ports in func now leave the partition 2.0 ns of the
  period, against half the period before. The top's wires from its west-edge
  scan ports to lanes 2 and 3 took up to 3.6 ns, which the old split did not
  allow (runs/instance-budgets.rst).
- The floorplan check follows a scan chain's test_mode gate through pairs
  of inverters, which the repairs now insert.

Results
-------

From the final report of commit a7ae919::

    cells 12207, standard-cell area 210539 um2, utilization 52.5% of 401367 um2 (core less SRAMs)
    setup slow: WNS 0.320 ns, TNS 0.000 ns
    hold fast: WNS 0.101 ns, TNS 0.000 ns
    clock slow: insertion 1.183 ns (mean of 1797 flops), flops 1.125 to 1.236 ns (skew 0.111)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-2
     - lane-route-3
   * - Die (um2)
     - 889.44 x 933.66 = 830,435
     - 887.04 x 929.88 = 824,841
   * - Routed cells / area (um2)
     - 12,090 / 208,233
     - 12,207 / 210,539
   * - Utilization
     - 51.2%
     - 52.5%
   * - Setup slow / hold fast in the flow (ns)
     - +0.568 / +0.092 (nominal RC)
     - +0.320 / +0.101 (maximum / minimum RC)
   * - Setup slow / hold fast at sign-off (ns)
     - +0.600 / +0.098
     - +0.394 / +0.111
   * - Insertion slow / fast (ns)
     - 1.459 / 0.636
     - 1.183 / 0.488
   * - Band A, band B, south region density
     - 66.8%, 67.7%, 62.5%
     - 67.2%, 68.1%, 65.8%
   * - Global-route edges over the adjusted capacity, before detailed routing
     - 1
     - 0
   * - Router markers / antenna faults
     - 0 / 0
     - 0 / 0

A first try of the scan budget left the partition 1.5 ns, and scan_out[3]
then came out at +0.07 ns, so the split moved to 2.0 ns. The inputs' hold
budget of -0.15 ns (runs/instance-budgets.rst) added about 150 hold cells.
The insertion delay, which earlier layouts of this outline put between 1.18
and 1.74 ns by the depth of tree that the builder chose, is 1.18 ns here,
within the specification's target of about 1.3 ns. The sign-off of this
layout is in runs/signoff-1.rst.
