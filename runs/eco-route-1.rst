eco-route-1: EVENT.SYSREF_SEEN in the spare cells of the routed 1.1 top
=========================================================================

Release 1.2 adds one event bit, ``EVENT.SYSREF_SEEN``, as a metal-only
revision of release 1.1. We wrote the change twice: as a patch of the RTL
(``eco/sysref_seen.patch``) and as a netlist of seven spare cells
(``eco/sysref_seen.v``) whose ports name the 1.1 nets that they join. The
stage ``make eco-route`` wires the netlist into the routed 1.1 top and
routes only the nets that it touches. The sign-off's equivalence check then
proves the routed 1.2 top equal to the resynthesized 1.2 RTL, so a wrong
binding or gate shows there.

Start
-----

``make eco-base`` rebuilds the 1.1 lane and top from the 1.1 sources at six
threads and checks the routed DEFs against ``eco/base.sha256``::

    jrx_lane/final/jrx_lane.def: OK
    jrx_top/final/jrx_top.def: OK

Both equal the checksums of runs/signoff-2.rst (``a2ce7bee...`` and
``4ab63902...``), on this machine and on the clean clone of the release run
(runs/signoff-3.rst).

Finding the nets
----------------

The nets were read from the routed 1.1 netlist by tracing the fan-in of the
registers that the RTL patch touches:

- The read data of bit 20 reaches ``u_reg_port.rd_hold[20]`` through two
  ``o21ai_1`` gates. The second input of ``_20922_`` (``net5977``) carries
  the bit 20 terms of the FEC counts and crossbar selects, so an OR in front
  of that pin adds the new term, and the bit reads 0 at every other address
  as before.
- ``rebuffer2172`` drives the decode of the ``EVENT`` address, which the
  read of ``lane_events[15]`` uses, and ``rebuffer2256`` the write strobe of
  ``EVENT``, which clears ``lane_events``.
- The SYSREF capture registers hold the complement of their RTL values
  (they reset to 1 on a flop that resets to 0), and ``_21559_``
  (``nor2b_2``) already forms the edge, ``sysref_delay & ~sysref_edge``.
- The reset is taken from the buffer tree at the ``RESET_B`` pin of
  ``u_regs.link_events[2]``. The stage picks the net of that tree nearest
  the spare flop that has a load to spare (``net6441``).

Mapping and routing
-------------------

The stage took 3 s. Its report (``build/jrx_top_eco/eco.rpt``)::

    eco: u_clear  sg13g2_nand2_1  on spare_events_10_nand2_1 at (162.24, 1073.52) um
    eco: u_hold   sg13g2_a21oi_1  on spare_events_14_a21oi_1 at (147.84, 1077.30) um
    eco: u_read   sg13g2_nand2_1  on spare_events_09_nand2_1 at (164.16, 1073.52) um
    eco: u_seen   sg13g2_dfrbp_1  on spare_events_02_dfrbp_1 at (136.32, 1069.74) um
    eco: u_next   sg13g2_inv_1    on spare_events_17_inv_1 at (148.32, 1081.08) um
    eco: u_other  sg13g2_inv_1    on spare_registers_16_inv_1 at (70.08, 1073.52) um
    eco: u_term   sg13g2_nand2_1  on spare_registers_08_nand2_1 at (54.24, 1073.52) um
    eco: island events    5 used, 14 left
    eco: island sysref    0 used, 19 left
    eco: island registers 2 used, 17 left
    eco: island release   0 used, 19 left
    eco: nets rerouted 19
    eco: cells unchanged 94625; router violations 0, antenna violations 0, wiring faults 0

The two read-data gates went to the ``registers`` island, which lies nearer
``_20922_`` than the ``events`` island. The 19 nets are the 6 new ones,
``read_term``, the 7 existing nets that gained or lost a pin, and the 5 tie
nets that lost one. The sign-off counts 23 rerouted nets: the router also
moved 4 neighbours to make way. No cell was added, removed, moved or resized,
fillers, taps, tie cells and diodes included, and the 89 unused spares keep
their ties.

.. image:: ../doc/images/jrx_top_eco_change.png

Timing
------

The flow's report of the 1.2 top gives the same worst paths as 1.1 (setup
+0.522 ns slow, hold +0.066 ns fast, in func), since the new paths are short
and lie at the west end. The sign-off and flat figures are in
runs/signoff-3.rst.

Not done
--------

- The new flop joins no scan chain, like every spare, so its stuck-at faults
  are not tested by scan. A metal-only change cannot add it to a chain
  without rerouting the chain's nets as well, which we did not try.
- The nets were found by reading the netlist, not by a tool that computes a
  patch. The equivalence check is what shows that they are right.
