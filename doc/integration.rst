Zarasai-JRX integration notes
=============================

Zarasai-JRX is handed to chip integration as one hard macro, ``jrx_top``,
about 3,900 by 1,370 um in IHP SG13G2. Inside it the lane partition
``jrx_lane`` is placed four times along the south edge, and the top logic
fills a strip along the north edge. The block runs on ``core_clk`` at
133.33 MHz and ``reg_clk`` at 50 MHz, from one supply. Its function, ports and
registers are given in *Zarasai-JRX interface*, and its construction and the
derivations behind the figures below in *Zarasai-JRX specification*.

These notes list what the chip team receives and how the block is hooked up.
The outline and the final pin positions are fixed at RTL freeze, which has not
been declared yet.

Hand-off views
--------------

The views will be built from a clean checkout by three make targets.
``make lane`` builds the partition's views, ``make top`` the block's (building
the partition first), and ``make views`` collects the hand-off set of both
levels. None of them has produced a hand-off set yet.

.. list-table::
   :header-rows: 1

   * - View
     - ``jrx_lane``
     - ``jrx_top``
   * - GDS
     - routed partition
     - whole block, partitions merged
   * - LEF
     - abstract with supply pins on TopMetal1
     - abstract with supply pins on TopMetal2
   * - Liberty, slow, typical and fast
     - timing model of the partition
     - timing model of the block
   * - Gate netlist
     - partition
     - block, with the partitions as instances
   * - SPEF, per corner
     - partition
     - top level
   * - SDC, ``func`` and ``shift``
     - partition budgets
     - block port constraints

The SRAM figures in the timing views rest on the kit's SRAM Liberty. The
release latency measured by the testbench, the pin
orders below and the partition budgets are part of the hand-off.

Pins
----

All signal ports are on three edges. The lane ports meet their SerDes on the
south edge in the package's lane order, the converter bus leaves the north
edge in channel order, and everything else enters from the west.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Placement
   * - South
     - for lane N = 0 to 3, west to east: ``laneN_sd_data[0]`` to
       ``laneN_sd_data[131]``, ``laneN_sd_ready``, ``laneN_sd_reset``,
       ``laneN_sd_polarity``
     - each group directly under the south pins of partition N, which spans
       x = 30 + 970N to 960 + 970N um
   * - North
     - ``dac_data[0]`` to ``dac_data[255]``, ``dac_valid``, ``core_clk``,
       ``dac_data[256]`` to ``dac_data[511]``, west to east
     - evenly over the edge, about 7.5 um apart, so converter c sits over
       about x = 480c to 480c + 480 um
   * - West
     - north to south: ``core_rst_n``, ``sysref``, ``reg_clk``, ``reg_rst_n``,
       ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - within the strip (the northern 300 um), about 2.4 um apart
   * - East
     - none
     -

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Placement
   * - South
     - ``sd_data[0]`` to ``sd_data[131]``, ``sd_ready``, ``sd_reset``,
       ``sd_polarity``, west to east
     - about 5 um apart, centred under the south region
   * - North
     - ``out_data[0]`` to ``out_data[63]``, then ``scan_in[3:0]``,
       ``scan_out[3:0]``, ``scan_en``, ``test_mode``, ``rst_n``, the
       ``cfg_`` ports, ``core_clk``, ``rel_run``, the ``sts_`` ports, then
       ``out_data[64]`` to ``out_data[127]``, west to east
     - the two ``out_data`` halves above the west and east side columns,
       ``core_clk`` at the centre of the edge

Partition budgets
-----------------

One set of budgets holds for all four partition positions. Every budget counts
from the mean clock arrival at the registers of the level concerned, with a
7.5 ns period and 0.25 ns of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Left to the partition
   * - ``sd_`` inputs and outputs
     - 5.2 ns input and output delay
     - 2.05 ns
   * - ``out_`` outputs
     - 4.5 ns output delay
     - 2.75 ns
   * - ``rel_``, ``cfg_`` inputs, ``rst_n``
     - 4.5 ns input delay (recovery for ``rst_n``)
     - 2.75 ns
   * - ``sts_`` outputs
     - 4.5 ns output delay
     - 2.75 ns
   * - ``scan_``, ``scan_en``, ``test_mode``
     - 20 ns input and output delay, ``shift`` mode only
     - 20 ns

The top's own ports carry the chip-level figures: 4.9 ns in and out for the
SerDes ports, 3.4 ns out for the converter bus, 3.0 ns in for SYSREF and 9 ns
in and out for the register port on ``reg_clk``. Each is driven or loaded as a
``sg13g2_buf_4`` with 20 fF. Port registers sit within the skew limit of the
mean clock arrival. Flat timing across both levels with extracted parasitics
is the final check of these budgets.

Clock delivery
--------------

``core_clk`` enters at the centre of the north edge and ``reg_clk`` on the
west edge. The two are asynchronous, and crossings between them exist only in
the register block, through two-stage synchronizers. In shift mode both run at
25 MHz on the same pins.

Each partition's tree has an insertion delay target of 1.3 ns at the slow
corner, from its ``core_clk`` pin through the lane's clock gate to the mean of
its registers. The value used at the top is the one in the partition's timing
view. The top's tree delivers each partition's ``core_clk`` pin early by that
amount, so that the registers of the partitions and of the top share one mean
arrival:

.. list-table::
   :header-rows: 1

   * - Point
     - Target arrival after the block's ``core_clk`` pin (slow corner)
   * - Partition ``core_clk`` pins, all four
     - about 0.8 ns, equal within the port skew limit
   * - Registers of the partitions and of the top (mean)
     - about 2.1 ns

The chip sees the block as a macro with about 2.1 ns of clock insertion, as
its Liberty view states. Each lane's clock stops while the lane is disabled.

Power hook-up
-------------

The block has one supply, VDD and VSS. The SRAMs' ``VDD!`` and ``VDDARRAY!``
pins are joined to VDD and ``VSS!`` to VSS inside the partitions.

- The block's supply pins are its TopMetal2 horizontal straps, one VDD and VSS
  pair every 100 um, 10 um wide, running the full width from the west edge to
  the east edge.
- Inside, the straps join each partition's TopMetal1 supply pins and the top's
  own grid in the strip.
- The chip connects to the TopMetal2 straps. Fed only at their west and east
  ends, the straps add about 10 mV at mid-die at the estimated current, which
  falls in the chip's budget.

The estimated load is about 230 mW, 190 mA at 1.20 V, of which the SRAMs draw
about 127 mW while every lane runs. These are estimates from the kit's SRAM
Liberty and from cell counts, until a routed run with the testbench's workload
activity replaces them.

Static IR drop is limited to 3% per rail inside the block, shared as 1.5% in
each partition (from its TopMetal1 pins down) and 1.5% at the top (from the
TopMetal2 pins to the partition pins and the top's own cells). At 1.20 V each
share is 18 mV. The drop from the chip's supply to the block's TopMetal2 pins
is outside these.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous. They are
synchronized inside the block, so the chip needs no synchronizer of its own,
and they may be asserted in any order and may overlap. Each must stay low for
at least 60 ns in functional mode (three ``reg_clk`` and eight ``core_clk``
cycles) and 120 ns in shift mode. The block's reaction to each reset alone,
and to a register transfer that a reset cuts, is given in *Zarasai-JRX
interface* (Resets).

A core reset disables all lanes and clears the LEMC alignment, so after it
software enables the lanes again and a SYSREF edge is needed before the
output restarts. ``sysref`` must be seen low after a core reset before its
next rising edge counts.

Scan
----

Scan is full, in 20 chains, each with its own port pair:

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (estimate)
   * - Lane l (l = 0 to 3), four each
     - ``scan_in[4l +: 4]``, ``scan_out[4l +: 4]``
     - ``core_clk``
     - about 620 flops
   * - Top core, three
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``core_clk``
     - about 550 flops
   * - Top register side, one
     - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - about 90 flops

Shift mode is ``scan_en`` = 1 and ``test_mode`` = 1 with both clocks at
25 MHz, so a full load takes about 25 us. ``test_mode`` holds both resets
inactive and ``scan_en`` opens the lanes' clock gates. There is no at-speed
capture mode. ``scan_out`` is low in functional mode, and ``scan_en`` and
``test_mode`` must be 0 there.
