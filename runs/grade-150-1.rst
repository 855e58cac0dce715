grade-150-1: the cost of 150 MHz and the changes that close it
==============================================================

The 150 MHz grade runs ``core_clk`` at 6.667 ns on the die of release 1.5,
with the port budgets, uncertainties, corners and outline unchanged. Before
any change we timed the routed layouts of release 1.5 (the clean build of
05d350e) at 6.667 ns with ``make grade-cost COST_SLACK=1.0``, which reads
each level's final database and SPEF, and the flat design, in each mode at
each corner, and puts the worst path of every endpoint under 1.0 ns of slack
in a class (``scripts/grade_classes.txt``). Shift mode (40 ns) and the fast
corner have no failing endpoint, so the tables below are ``func`` at the
slow corner. Cells and delay cells count the data path's cells, wire is the
wires' share of its delay, and skew is the capture clock against the launch
clock, or against the mean arrival where the path starts at a port.

The script was seen to fail on a missing database (``FAIL input COST_DB is
missing or empty``), on a class line that it could not parse and, before it
was corrected, on a flat path whose points it could not read.

Cost on the 1.5 layouts
-----------------------

Lane (``jrx_lane``, mean clock arrival 1.309 ns): 514 failing endpoints,
worst -0.568 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ns)
     - Cells / delay cells
     - What sets it
   * - read control and FEC mask
     - 87
     - -0.568
     - 22 / 1
     - ``mask_slot`` to ``u_fec.u_table.mask``, 16 cells at 1% wire. The
       power recovery of 1.5 had sized the path for 7.5 ns: a ``nand4_1``,
       ``nor2_1`` and ``nor3_1`` in series switch with 0.7 to 1.1 ns slews.
   * - SerDes inputs
     - 133
     - -0.498
     - 3 / 2
     - the port cell and a hold cell, both ``dlygate4sd3_1`` (1.30 ns), in
       front of a register clocked 0.07 ns before the mean with 0.34 ns of
       setup
   * - reset
     - 263
     - -0.474
     - 12 / 0
     - recovery from ``rst_n`` (4.5 ns budget) through a ten-cell tree to the
       lane's registers; the top's reset registers arrive earlier than the
       budget, and flat timing shows none of these under 1.0 ns
   * - descrambler (SRAM read)
     - 6
     - -0.461
     - 5 / 0
     - ``B_DOUT`` of SRAM 2 (5.56 ns after its clock) to the read data
       register in band A through one ``buf_1`` driving 134 fF, 86% wire
   * - decoder
     - 17
     - -0.295
     - 24 / 0
     - logic depth, ``syndrome`` to ``log_residue`` and ``log_pattern``
   * - SerDes outputs
     - 1
     - -0.243
     - 2 / 0
     - ``sd_polarity``'s register placed 680 um north of its pin, so its
       ``Q`` drives 139 fF (0.95 ns)
   * - syndrome
     - 6
     - -0.117
     - 17 / 0
     - logic depth
   * - release and configuration
     - 1
     - -0.059
     - 6 / 1
     - ``cfg_emb_len`` through a hold cell
   * - alignment
     - 0
     - +0.025
     - 14 / 0
     - gearbox offset fan-out
   * - scan
     - 0
     - +0.347
     - 3 / 2
     -

Top (``jrx_top`` with the lane's final timing views, mean 1.955 ns): 400
failing endpoints, worst -0.403 ns, all of them at the lanes' SerDes pins.
SerDes inputs 396 (-0.403 ns, the lane's setup arc at ``sd_data``, which
carries the two delay cells) and SerDes outputs 4 (-0.109 ns). None fails in
the crossbar and bus stations (worst +0.979 ns), the release controller
(+0.222 ns), the register port and its crossings (+0.400 ns) or scan
(+0.601 ns), and no converter output is within 1.0 ns of failing.

Flat (mean 1.921 ns): 783 failing endpoints, worst -0.568 ns: read control
and mask 348, SerDes inputs 315 (-0.365 ns), decoder 68 (-0.295 ns),
descrambler 24 (-0.461 ns), syndrome 24 (-0.117 ns), SerDes outputs 4
(-0.126 ns). No reset path fails flat.

Changes
-------

Each change was laid out on the lane alone with ``make lane-final`` in an
experiment build at the flow's six threads, and judged on the flow's final
timing and ``make grade-cost``.

Closing at 6.667 ns (all classes but the SerDes ports). The constraints
take the period from the speed grade, and the flow's own mode closes at
150 MHz, so synthesis, placement repair, the tree's repair, the repair on
extracted wires and the power recovery all aim at 6.667 ns. With nothing
else changed, the lane came out of the flow at -0.340 ns (flow, both
corners), and ``grade-cost`` left 15 failing endpoints, worst -0.234 ns::

    class release        1 failing  worst -0.234 ns   cfg_enable to the clock gate's enable
    class serdes_in     13 failing  worst -0.210 ns   port cell, two inverters, a hold buffer
    class descrambler    1 failing  worst -0.018 ns   SRAM 2 to band A

The mask, decoder, syndrome and reset classes closed on their own. The
clock-gate enable failed because this tree was built one level deeper than
1.5's (insertion 1.85 ns against 1.31), and the gate's enable is checked at
the gate, the tree's root. The SerDes inputs failed because global placement
had put their registers away from the port cells, and repair then buffered
the wire and added hold delay.

Clock branches (SerDes ports and SRAMs), rejected. The SerDes port
registers and the SRAM clock pins were put on branches of their own, each a
buffer beside the clock gate listed to the tree builder as a net of its
own, so that they would be clocked early. The tree builder took each branch
buffer for a sink of the main tree: the port registers were clocked at
2.58 ns against a mean of 1.38 ns, the SRAMs at 1.86 ns, setup was -0.944 ns
after the tree and the global route left 5 edges over capacity. The script
was taken out again.

Port registers at their pins (SerDes inputs and outputs). After global
placement ``flow/port_registers.tcl`` moves each SerDes port register beside
its port cell (136 cells, the inverter in front of ``sd_reset`` among them),
and the detailed placer legalizes them there. The input path is then the
port cell and the register, with no hold cell, and ``sd_polarity`` drives its
port cell directly. The lane met 6.667 ns in the flow (-0.001 ns with both
corners loaded), and ``grade-cost`` found no failing endpoint at any level:

.. list-table::
   :header-rows: 1

   * - Level (func, slow)
     - 1.5 layout at 6.667 ns
     - Period alone
     - Port registers at their pins
   * - lane
     - -0.568 ns, 514 endpoints
     - -0.234 ns, 15 endpoints
     - +0.095 ns
   * - top
     - -0.403 ns, 400 endpoints
     - not laid out
     - +0.183 ns
   * - flat
     - -0.568 ns, 783 endpoints
     - not laid out
     - +0.183 ns (hold +0.082 ns fast)

The same layout at 7.5 ns gives lane +0.190 ns (a scan input of the
functional mode, whose budget follows the period), top and flat +1.016 ns.

On the development build of the final changes the sign-off at 6.667 ns gave
the lane +0.095 ns setup (``sd_data`` into its port register: the port cell,
0.63 ns, and 0.35 ns of setup, the register clocked 0.14 ns before the mean)
and +0.061 ns hold, and ``grade-cost COST_SLACK=1.0`` found no failing
endpoint. The worst path of each class at 6.667 ns, func, slow:

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, 1.5
     - Lane, 2.0
     - Flat, 2.0
   * - read control and FEC mask
     - -0.568
     - +0.292
     - +0.292
   * - SerDes inputs
     - -0.498
     - +0.095
     - +0.183
   * - reset
     - -0.474
     - +0.146
     - over +1.0
   * - descrambler (SRAM read)
     - -0.461
     - +0.189
     - +0.189
   * - decoder
     - -0.295
     - +0.369
     - +0.369
   * - SerDes outputs
     - -0.243
     - +0.233
     - +0.359
   * - syndrome
     - -0.117
     - +0.822
     - +0.822
   * - release and configuration
     - -0.059
     - +0.200
     - +0.832
   * - alignment
     - +0.025
     - +0.744
     - +0.744
   * - crossbar and bus stations
     - top only
     - top only
     - +0.530
   * - register port
     - top only
     - top only
     - +0.796

Bench at 6.667 ns
-----------------

The first sign-off of the development build ran the testbench at 6.667 ns.
Ten of its twelve runs passed, each with a release latency of 6 cycles on
every lane, and ``workload`` measured 76.785 Gb/s. ``realign`` and ``remap``
failed, and with them coverage, mutants, gate-level simulation, the planted
faults (their runs no longer passed without the fault) and, at the top, the
partition's verdict::

    fail run/test=realign: BENCH FAIL: 6 errors in test realign
        ERROR at 54003.300 ns: testbench: the SYSREF edge agrees with the LEMC
    fail run/test=remap: BENCH FAIL: 333 errors in test remap
        ERROR at 40214.708 ns: edge 6031: the committed map is not in use at
        the first boundary after the write

Both runs aim register requests at chosen core edges, and the bench's
aligned requests assume that the two clocks repeat their phases every 8 core
edges, which is true of 7.5 ns against 20 ns only. The RTL holds no period,
so the sign-off runs the bench at its own 7.5 ns (the designs' clock entry),
and the power workload at the grade's period. The 150 MHz clock ratio of
these two runs stays open as ``bench-period`` in ``signoff/pending``.

No RTL changed, and no margin, budget, outline, pin or port cell moved.
The clock gate's enable remains the class closest to the limit whose slack
follows the partition's tree depth: at the 1.31 to 1.35 ns of these
layouts it passes with about 0.27 ns, and a tree 0.5 ns deeper would miss
it.
