port-cells-1: the lane's port cells at its pins
===============================================

Release 1.3 left the partition's port buffers where the placer put them.
The flow's own port buffering inserts one buffer at each port before global
placement, and the placer pulls it towards the logic it feeds, so the first
cell of ``sd_ready`` stood 616 um from its pin and the output buffers of
``sd_reset`` and ``out_data[7]`` 695 and 580 um. Hold repair then put delay
cells on some port nets beside the buffer. The timing view cannot carry such
a boundary net (runs/model-vs-flat-2.rst), so release 1.4 puts one cell at
every pin (*Zarasai-JRX specification*, Port cells).

Check
-----

``make partition-checks`` now runs ``scripts/port_cells.tcl`` on the routed
DEF. Every signal port but ``core_clk`` must meet exactly one cell pin, an
input pin for an input and an output pin, with no other load, for an output,
within 30 um (horizontal plus vertical distance of the pin centres). It
fails on the 1.3 lane (DEF a2ce7bee, limit 30 um)::

    FAIL cfg_sd_reset: its net meets 2 cell pins, not one
    FAIL out_data[7]: its cell output814/X lies 580.20 um from the port, over 30 um
    FAIL sd_reset: its cell output838/X lies 694.77 um from the port, over 30 um
    port cells: FAIL, 166 faults on 288 ports

156 ports had their cell more than 30 um away (the median port 35.9 um) and
10 met two cells. ``make do-port-cells-selftest`` runs the check on a small
DEF of our own (``tests/cases/port_cells/bad_ports.def``), with a far cell,
an input that meets two cells and an output that also feeds a cell inside,
and passes only if the check fails on exactly those three ports.

Flow
----

``flow/port_cells.tcl`` runs after the first global placement, with the
scan stitch and the spares, in place of the flow's port buffering
(``DONT_BUFFER_PORTS = 1``). For each port, in order along its edge, it
takes the free site nearest the pin in the eight nearest rows, fixes the
cell there (FIRM) and keeps the cell and the net between it and the pin
from repair. The scan stitch's own buffers on ``scan_in`` and ``scan_out``
are kept and resized. On the 1.4 lane::

    port cells: 288 cells at their pins, 133 of them sg13g2_dlygate4sd3_1, 8 from the scan stitch
    port cells: 288 ports, each meeting one cell, the farthest 20.50 um away (out_data[21]), limit 30 um

The pin order and pin positions are those of 1.3 (``flow/pin_order.tcl`` on
both routed DEFs gives the same table), and so is the outline.

Cells and area
--------------

The port cells and the flow's port buffers they replace are not the same
size, and the repairs that follow vary with any change of the placement by
a few hundred um2. We laid out the lane with each cell choice that we could
justify and kept the one with the smallest area. Figures from the flow's
final report of each run, area as ``make partition-checks`` counts it:

.. list-table::
   :header-rows: 1

   * - Port cells
     - Area (um2)
     - Utilization
     - Setup, slow (flow)
     - Hold, fast (flow)
   * - release 1.3, the flow's buffers anywhere
     - 212,640
     - 52.98%
     - +0.157
     - +0.058
   * - ``buf_2`` at every pin
     - 213,539
     - 53.20%
     - +0.136
     - +0.075
   * - ``buf_1`` at every pin
     - 214,116
     - 53.35%
     - +0.040
     - +0.087
   * - ``dlygate4sd3_1`` on ``sd_data`` and ``sd_ready``, ``buf_2`` elsewhere (kept)
     - 212,873
     - 53.04%
     - +0.140
     - +0.072
   * - the same with ``buf_1`` on the outputs
     - 213,769
     - 53.26%
     - +0.161
     - +0.098
   * - ``dlygate4sd1_1`` on the SerDes inputs, ``buf_2`` elsewhere
     - 213,134
     - 53.10%
     - +0.086
     - +0.101

The SerDes inputs may change 0.15 ns before the mean clock edge, so each
one needs about two delay cells in front of its port register at the fast
corner. With a buffer at the pin, hold repair put a ``dlygate4sd3_1`` and a
``dlygate4sd1_1`` or ``buf_1`` behind it on every one. With the delay cell
as the port cell the chain is one cell shorter, which saves about 1,000 um2.
One more run kept the ``buf_2`` port cells and moved 0.05 ns of the flow's
hold margin onto the SRAM clock pins alone; it gave 213,197 um2 (53.12%), as
the SerDes hold delays come from the budget and not from the margin. A run
with a buffer distance of 100 um given to the tree builder gave 3.2 ns of
insertion and missed setup by 1.0 ns, and was dropped.

By kind of cell, against 1.3 (um2):

.. list-table::
   :header-rows: 1

   * - Cells
     - 1.3
     - 1.4
   * - port cells
     - 2,039 (280 buffers of the flow, 143 in and 137 out)
     - 3,505 (288)
   * - hold delay
     - 7,189
     - 5,617
   * - setup repair (``rebuffer``, ``remap``)
     - 11,144
     - 12,315
   * - fanout and slew buffers
     - 2,177
     - 1,346
   * - clock tree
     - 4,110
     - 4,416
   * - spares
     - 1,575
     - 1,575

The partition's utilization is 53.04% with the spares and 52.64% without
them. The project's check allows the specification's 52% with one point
above it, so it fails by 0.04 points (149 um2) and the row
``partition-utilization`` stands in ``signoff/pending``. The outline is the
locked one and stays.

Outputs at the top
------------------

The top buffers every partition output that goes on in the top
(``flow/jrx_top/lane_outputs.tcl``, 556 buffers). We kept them: the
partition's port cells drive the 20 fF that its constraints assume, and the
top's wires behind its buffers are far heavier. From the top's maximum-RC
SPEF of the 1.4 layout, the nets behind the top's buffers load 1 to 174 fF
on ``out_data`` and 27 to 419 fF on ``sts_`` and ``scan_out``, while ``make
instance-budgets`` gives every partition output 6.7 to 16.3 fF of load
(``budgets func slow loads: 564 lane outputs, 0 over the load of their
row``).

What was not run
----------------

The port cells' sizes were chosen from the budgets and the runs above, not
from a sweep of every cell. The top was laid out again only on the kept
partition.
