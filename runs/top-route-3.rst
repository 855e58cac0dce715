top-route-3: the top at the sign-off's RC corners, the release path and a clean global route
=========================================================================================

Four faults of top-route-2 were worked in this run: the flow timed every
corner on the nominal extraction, the release controller's window check had
26 ps at sign-off, nine gcell edges stayed over capacity at global route,
and the outline had to follow the partition's new one.

Correlation
-----------

top-route-2's worst sign-off path was ``u_release.phase[18]`` to
``u_release.rel_run[2]`` at +0.026 ns. Timed in OpenROAD on the same
database with the flow's nominal SPEF, the same path had +0.769 ns; with
sign-off's slow SPEF it had +0.026 ns. The SPEF files differ only in their
capacitance unit (1.12 against 1), and three long nets on the path carry
274 to 316 fF, where 12% more load on slews near 1 ns cost 0.4 ns in three
cells::

    nominal   u_release.phase[18]$_DFFE_PP0P_/Q  0.274 pF  0.875 slew  0.999 delay
              rebuffer3310/Y (sg13g2_inv_1)      0.131 pF  0.855 slew  1.057 delay
    sign-off  u_release.phase[18]$_DFFE_PP0P_/Q  0.305 pF  0.972 slew  1.008 delay
              rebuffer3310/Y (sg13g2_inv_1)      0.146 pF  0.974 slew  1.299 delay

The flow now repairs, extracts and times at the sign-off's corners
(runs/lane-route-3.rst). The first top built that way gave +0.091 ns in the
flow's final report and +0.087 ns in ``signoff run --only
slack,clocks,electrical``, 4 ps apart; the hold figures were +0.067 and
+0.106 ns. The repair had then also seen the long nets of the release path
at their real load, and that path came out at +0.61 ns.

Release path
------------

The window check was still registered one cycle ahead (commit 9ab235b),
with the sign-off report as the reason, because the flow-to-sign-off
difference of case 1 was as large as the margin. The new register
``u_release.window_q`` then had the long compare, and three layouts in a row
showed why it was slow:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``window_q`` setup, slow
     - Cause seen in the path
   * - LEMC and E in the register block at the west end
     - -0.495 ns
     - the LEMC 3 mm from lane 3's phase registers
   * - LEMC and release controller at the centre, E at the west end
     - -0.245 ns
     - 1.2 ns of wire from ``u_regs.emb_len``
   * - E at the centre too
     - -0.065 ns
     - E's fanout tree to the four lanes' ``cfg_emb_len`` pins, whose branch
       drew the compare logic to x = 3,000 to 3,560 um
   * - each lane with its own copy of E (commit ef44af6)
     - +0.06 ns
     - the lane enables at the stations, 1.7 mm from the stop logic that
       feeds ``rel_run``
   * - lane enables with the release controller (commit babc83b)
     - met; ``point_q`` +0.177 ns at sign-off is the top's worst path
     -

The LEMC, the release controller and the configuration they read now stand
in a region at the strip's centre, each lane's enable, polarity, SerDes
reset and copy of E at its station, and only SYSREF's first sampling
register at the west end.

Global route
------------

top-route-2 left nine edges one track over their adjusted capacity, on
Metal3 and Metal5 at x = 691, 1,742 and 2,642 um. Those are columns of the
strip's TopMetal1 straps, whose via stacks down to every Metal1 rail take
tracks on Metal2 to Metal5. The changes, in the order of the runs that
showed each cause:

- Metal3 keeps 25% instead of 30%, and Metal5 10% instead of 15%: the trunks
  there are straight wires with vias only at their repeaters.
- The incremental routes after each repair left a few edges over that a
  full route negotiates away, so the repaired design is routed from scratch
  once more, and once more without timing where edges stay over.
- Metal2 keeps 55% instead of 65%: the last edges over were vertical, where
  each lane's bus halves rise into its station.
- The release region stood over the pair of TopMetal1 straps in the channel
  between lanes 1 and 2, whose via stacks close Metal2 and Metal4; it now
  starts over lane 2's west edge.
- The stations' bands are sized at 30% instead of 50%, 38 um instead of
  23 um high, because every station bit starts two trunks there, and edges
  just above the bands had gone over.

Other changes
-------------

- The outline follows the partition: 3,728.16 by 1,273.86 um, 4,749,154 um2
  against the goal of 4,762,000 um2, with a strip 3 um higher than before.
- In func the top's scan ports take 1.0 ns and the lanes leave the top all
  but 2.0 ns; the wires from the west-edge ports to lanes 2 and 3 take up
  to 3.6 ns.
- The converter bus gets 0.1 ns more hold in the flow's own mode, because
  in the flat design the lanes' flops set the mean, and at the fast corner
  they lie about 0.05 ns after the top's.
- The lanes' clock arrivals are estimated with each corner's own RC before
  buffers go in front of a partition's clock pin. Estimated with the
  maximum at both corners, lanes 2 and 3 each got a buffer and came out
  0.19 ns late at the slow corner, over the 0.15 ns that the partition
  clock check allows.

Two more tries did not land. With the logic in front of the release
registers held in their region, that region's corner left one or two edges
over capacity at global route, at a density of 48% and of 35%. With the
final extraction moved to OpenROAD (runs/signoff-1.rst, Correlation), the
LEMC and the release point missed setup by 0.35 ns in the layout that
followed.

Results
-------

From the final report of commit a7ae919, with the slow corner at maximum and
the fast corner at minimum RC::

    cells 28522 (11544 buffers, inverters and delay cells), standard-cell area 390862 um2
    setup slow: WNS 0.180 ns, TNS 0.000 ns
    hold fast: WNS 0.055 ns, TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - Die (um)
     - 3,737.76 x 1,273.86
     - 3,728.16 x 1,273.86
   * - Setup at sign-off, slow (ns)
     - +0.026
     - +0.177
   * - Hold at sign-off, fast (ns)
     - +0.083
     - +0.069
   * - Flat setup / hold (ns)
     - +0.571 / +0.047 (nominal RC)
     - +0.180 / +0.049 (maximum / minimum RC)
   * - Gcell edges over the adjusted capacity before detailed routing
     - 9
     - 0
   * - Router markers
     - 0
     - 0
   * - Placed cells / area (um2)
     - 28,067 / 387,572
     - 28,522 / 390,862

runs/signoff-1.rst gives the sign-off of this layout and the correlation of
its ten worst paths.
