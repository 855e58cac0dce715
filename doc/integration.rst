Zarasai-JRX integration notes
=============================

Zarasai-JRX is handed to chip integration as one hard macro, ``jrx_top``,
3,728.16 by 1,273.86 um in IHP SG13G2. Inside it the lane partition
``jrx_lane`` is placed four times along the south edge, and the top logic
fills a strip along the north edge. The block runs on ``core_clk`` at
150 MHz or 133.33 MHz (two speed grades of the same layout) and ``reg_clk``
at 50 MHz, from one supply. Its function, ports and
registers are given in *Zarasai-JRX interface*, and its construction and the
derivations behind the figures below in *Zarasai-JRX specification*.

These notes list what the chip team receives and how the block is hooked up.
The outline and pin positions are those of the routed block in the hand-off;
the partition's outline is 887.04 by 929.88 um.

The hand-off is release 2.0, a full-layer revision of release 1.5 that
closes the same die at 150 MHz (6.667 ns) for a 600 MS/s DAC, and still
serves the 133.33 MHz grade. Both levels are laid out again at the same
outlines, pin positions and pin order, from the RTL of 1.4 and 1.5. The
flow closes at 150 MHz, and the SerDes port registers of the partition now
stand beside their port cells (*Zarasai-JRX specification*, Speed grades).
Every port of the partition but ``core_clk`` meets one cell at its pin
(*Zarasai-JRX specification*, Port cells), which makes the partition's
timing views agree with flat timing (Timing model, below). The partition's
LEF has the pins and obstructions of 1.5; its antenna figures and timing
views are new. A chip that placed release 1.5 takes 2.0 with new masks on
every layer. Release 2.1 hands over the same layout, views and budgets as
2.0: it changes only the testbench, which now runs at both grades and with
the register clock at any phase and frequency offset, and found no fault in
the RTL (*Zarasai-JRX verification*, Speed grades).

Release 2.2 is a full-layer revision of 2.1 for power, at the same outlines,
pin positions, pin order, budgets and limits. The RTL adds clock gates and
an SRAM read enable, with the function at the ports unchanged in both modes
(*Zarasai-JRX specification*, RTL freeze). For the chip this means:

- Both levels have more clock gates (``sg13g2_slgcp_1``), every one with its
  test enable on ``scan_en``, so shift mode clocks every flop as before and
  the chains, their lengths and their ports are unchanged.
- The partition's registers no longer share one arrival: the gated ones come
  about 0.3 ns after the rest. Its timing view's clock-tree arcs still give
  the earliest and latest arrival, whose midpoint lies 0.15 ns after the mean
  at the slow corner. Each view now comes with ``jrx_lane_CORNER.mean``, the
  mean's distance from that midpoint in ns, and a chip that balances the
  partition's clock pin on the view must move the midpoint by it, as the
  top's flow does (*Zarasai-JRX specification*, Clock insertion).
- The layout, views and SPEF are new, so the chip takes new masks on every
  layer.

Hand-off views
--------------

``make handoff`` collects the hand-off set into ``build/handoff``, with one
folder for each level. It first brings the routed partition, its views and
the routed top up to date (``lane-final``, ``lane-final-views`` and
``top-final``), so it can start from a clean checkout, and writes the block's
LEF and timing views into ``build/jrx_top_views``. The partition's come from
``make lane-final-views``. The change stage of release 1.2 builds from that
release's commit, 0c534fa.

.. list-table::
   :header-rows: 1

   * - File
     - ``jrx_lane``
     - ``jrx_top``
   * - ``NAME.gds``
     - routed partition
     - whole block, with the partition's GDS merged into its four instances
   * - ``NAME.lef``
     - abstract with the pins as placed and the supply pins on TopMetal1.
       Every layer from Metal1 to TopMetal1 is closed over the partition
     - abstract with the pins as placed and the supply pins on the TopMetal2
       straps. Metal1 to TopMetal1 are closed over the block, and TopMetal2
       only between the straps
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing model of the partition at each corner
     - timing model of the block at each corner
   * - ``NAME.v``
     - routed netlist
     - routed netlist, with the partitions as instances of ``jrx_lane``
   * - ``NAME_max.spef``, ``NAME_typ.spef``, ``NAME_min.spef``
     - parasitics of the routed partition at maximum RC (capacitance x 1.12),
       nominal and minimum RC (x 0.88)
     - the same for the top level, without the partitions' insides
   * - ``NAME_MODE_CORNER.sdc`` (mode ``func`` or ``shift``, corner ``slow``,
       ``typ`` or ``fast``)
     - the partition's constraints for that mode and corner, readable alone
     - the block's constraints for that mode and corner, readable alone,
       with the budgets resolved on the flat design
   * - ``NAME_density.txt``
     - metal density of each routing layer
     - metal density of each routing layer, partitions included
   * - ``NAME_budgets_func.txt``, ``NAME_budgets_shift.txt``
     - port budgets of the mode, one row for each port or bus
     - port constraints of the mode, one row for each port or bus
   * - ``NAME_pins.txt``
     - pin order
     - pin order

Beside the two folders, ``signoff.txt`` gives for each level the verdict of
its last sign-off report and the testbench's release latency, lane latency
spread and throughput from that report. Its last column says whether the GDS
and DEF that the report judged are still the ones in the hand-off. The run
fails when a level has no sign-off report. ``MANIFEST`` lists every file with
its sha256 in the form that ``sha256sum -c`` reads, and the run checks it
once after writing it. ``MANIFEST`` also gives the commit, whether the tree
was clean, and the make target and date of the run.

Timing views
~~~~~~~~~~~~

The hand-off carries the partition's final views, written from the final
extraction, which equals sign-off's. The top was laid out against the
layout views (``make lane-views``), written from the router's own extraction
of the same routed lane, and those stay in the build so that the layout
rebuilds as it was made. The two sets differ by a few picoseconds.

Each corner's view is written in a session that has only that corner's
libraries loaded, because with several corners loaded the fast model takes
the slow clock-to-output and hides hold misses at the next level up. The
partition's view reads the standard cells and the SRAM of the corner, and the
block's view reads the standard cells and the partition's view of the same
corner.

- The SDC is read without its ``set_driving_cell`` lines, because the model
  would otherwise count the port driver into every arc.
- Clocks are propagated, so the arcs include the insertion delay of the
  routed tree. The block's clock-tree arcs give the insertion that the chip
  sees at ``core_clk`` and ``reg_clk``.
- The partition's arcs count from its ``core_clk`` pin and hold its own
  insertion. They are tables over the transition at that pin, so each
  instance is timed with the slew and arrival that the top's tree gives it
  (0.053 to 0.099 ns of slew at slow, 0.022 to 0.041 ns at fast). A view
  written with the top's slew set on ``core_clk`` is the same to the byte.
- The views are written in the flow's own mode (``SIGNOFF_MODE`` unset), in
  which ``scan_en`` and ``test_mode`` are free. A view therefore holds the
  arcs of functional and shift operation together.
- Each corner's view reads the SPEF of its own RC corner: slow with maximum
  RC, typical with the kit's nominal rules and fast with minimum RC.
- The standard cells are timed by the kit's own Liberty (revision 0.1.4 in
  ``libs.ref``), as sign-off is configured to time them. The flow platform
  carries an older copy (0.1.3), which times long-slew cells faster; a chip
  flow should read the kit's files.
- The timing model leaves out path exceptions given with ``-through`` or
  ``-to``. At the top these are the bounds and hold false paths between
  ``core_clk`` and ``reg_clk``, so a port arc that crosses between the two
  clocks can be pessimistic.
- Each view carries a guard band of 2 ps (``flow/view_margin.tcl``): every
  setup and hold constraint is 2 ps larger, and of the early and late arcs
  that the view gives for each clock-to-output or through path, the early
  one is 2 ps earlier and the late one 2 ps later.
- The SRAM figures rest on the kit's SRAM Liberty.

Constraints and budgets
~~~~~~~~~~~~~~~~~~~~~~~

The project's SDC selects its mode from ``SIGNOFF_MODE`` and counts every
budget from the mean clock arrival at the level's registers, through the
sign-off command's helper, so it stays in the repository. The hand-off
carries one SDC for each mode and corner instead, written by
``make handoff-sdc`` with that corner's SPEF. It holds the clocks,
uncertainty, derates, case analysis and exceptions with their comments,
propagates the clocks, and gives every port delay as a number against the
clock edge: the budget plus the mean clock arrival for an input, and less it
for an output. Its header gives the means. The project's SDC takes the mean
as a number in the same way in every session of one corner; only the flow's
own stages, with both corners loaded, count from a reference register. The
numbers hold only for the routed layout.

The partition's SDC is written on its routed database. The top's is written
on the flat design, with the partition's routed netlist and SPEF in each of
the four instances, because flat timing counts the top's budgets from the
mean of all the flops. The partitions' flops, four times as many as the
top's, move that mean (2.097 ns against 2.091 ns for the top's own flops
at slow, 0.893 against 0.879 ns at fast, in release 2.0), so the
project's SDC read on the top with the partition's views would count the
budgets from another mean than flat timing. A chip team that times the
block on the views must therefore use the hand-off SDC. The SPEF is read
before the SDC, because the mean is measured while the SDC is read.

``make handoff-sdc-check`` times each level with both SDCs in sessions of
their own, the top flat again, and fails where the worst setup or hold
slack, or the slack of any port or endpoint, differs by more than 1 ps.

The budget tables are written from each SDC in each mode with ideal clocks,
so every delay counts from the clock edge, which stands for the mean clock
arrival at the level's registers. Each row gives the ports, the direction,
the clock, the minimum and maximum delay in ns, the driving cell and the
load in fF. A port without a delay, such as a clock, has a row of its own
with dashes. Timing exceptions, such as the bounds on the resets, stand only
in the SDC.

Speed grade
~~~~~~~~~~~

The layout serves both grades, and the grade changes only what a timer
checks: the core clock's period (6.667 or 7.5 ns) and the bounds of one core
period on the register-port crossings and the resets. ``SPEED_GRADE`` in the
environment picks the grade of every session that reads the project's SDC,
150 when unset, and ``make handoff SPEED_GRADE=133`` writes the hand-off
SDCs and budget tables for 133.33 MHz. Each hand-off SDC states its grade in
its header, and ``MANIFEST`` names the grade of the set. The port budgets,
the means and every other number are the same in the two sets. The views,
GDS, netlists and SPEF do not depend on the grade.

Pin orders
~~~~~~~~~~

The pin order is generated from the routed DEF of each level. Every signal
pin has one row with its edge, the position of its centre along that edge
(x on the north and south edges, y on the west and east edges, in um from the
die's origin) and its layer. North and south pins are listed west to east,
west and east pins north to south. The generator stops with an error on a
pin that touches no edge of the die. The supply pins are given by the LEF.

Whole sign-off
~~~~~~~~~~~~~~

``make signoff`` builds every level to GDS (``lane-final``, ``lane-views``,
``lane-final-views`` and ``top-final``), runs the sign-off of the partition
and of the top, one after the other, and then the project's own checks: flat
timing at both corners in both modes, scan shift through every chain, the
four-state reset check, the partition checks (utilization, channels,
partition clocks, port cells), the budgets in all four instances, the
partition's views against flat with its self-test, ``make correlation``,
which holds the flow's final timing and flat timing of both levels to their
sign-offs within 20 ps on the 100 worst setup and hold endpoints of each
mode and corner, or to a listed cause, and last ``make formal-power``. Each sign-off's
report lines go to ``runs/signoff/``. Every part runs even when one before it
fails, and the run fails if any part did. It does not collect the hand-off
set, which ``make handoff`` does from the same build.

Flat sign-off from the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-flat`` times the flat design from the hand-off set alone. It
reads the top's netlist and its maximum and minimum RC SPEF, the partition's
netlist with its SPEF in each of the four instances, the hand-off SDC of each
mode and corner, and the kit's libraries. Each mode and corner is a session
of its own, slow with maximum RC and fast with minimum RC. Each session runs
flat timing and then the budget check of every instance, and writes its
result to ``build/budgets/handoff_flat/handoff_flat.txt``.

Budgets per instance
~~~~~~~~~~~~~~~~~~~~

``make instance-budgets`` holds every pin of every partition instance in the
flat design to the partition's budget table, counted from the mean clock
arrival at that instance's own flops, with the clock's derates as the timer
applies them: the late mean where the outside launches for setup or captures
for hold, the early mean otherwise. An input's arrival is taken at the
inputs of the cell that drives the pin, because the partition's constraints
place a ``sg13g2_buf_4`` in front of every input and count its delay into
the pin's load after the budget. Where that cell is a register, its data
inputs start no path to the pin, so the latest arrival is taken at its output
and the earliest at its clock pin. An output's required time is compared with
the period less the budget and the 0.25 ns of setup uncertainty, which the
partition's own output checks charge. Pins that are constant in a mode have
no figure. A pin that is timed from any clock other than ``core_clk`` fails
the check by name.

The check also compares the load on every partition output with the load
column of the budget table. The load is the total capacitance of the top's
net in the top's SPEF, coupling included, plus the largest capacitance that
the corner's Liberty gives each pin on that net: slow with the maximum RC
extraction and fast with the minimum. The SPEF and the netlist must name the
same pins on the net, and an output whose load cannot be read fails. The
rows go to ``build/budgets/instances/instance_loads.txt``.

The top meets the 20 fF of every output with a fixed buffer (``sg13g2_buf_2``
on ``out_`` pins, ``sg13g2_buf_4`` on the status and scan outputs) on the
free site nearest each partition output that goes on in the top, in the
eight rows above the partition (556 in all, placed by
``flow/jrx_top/lane_outputs.tcl``). In release 1.4 the partition's own
output buffer stands at each pin and drives the 20 fF of the partition's
constraints. The top's buffers stay, because the wires behind them load 1 to
174 fF on ``out_data`` and 27 to 419 fF on ``sts_`` and ``scan_out``, up to
21 times that figure, while the nets from the partition pins to the top's
buffers load 6.7 to 16.3 fF (runs/port-cells-1.rst). A chip that places the
partition itself must buffer its outputs in the same way, or time the
partition with its real loads.

The routed netlists leave out the physical cells, and with them the antenna
diodes that both extractions name. In the 1.0 layout these are 1,164 in the
top (one beside each partition input and each gate that a partition output
drives, and three from the router's antenna repair) and 3 in the partition.
The check puts them back into its session before it reads the SPEF, so the
timer sees their pins and wires. Any other object of a SPEF that the netlist
lacks fails the check. Flat timing (``make flat-timing``) counts the diodes
but leaves their loads out.

Timing model
~~~~~~~~~~~~

``make model-vs-flat`` times the top as a chip team would, with the
partition's view and the top's hand-off SDC of each mode and corner, and then
flat with the project's SDC, slow with maximum RC and fast with minimum RC.
It compares every path between the top and a partition, keyed by the
partition pin and the path's other end, 9,600 paths over the four instances,
both modes and both corners. It fails where the model is kinder than flat by
a picosecond or more, where it is more than 30 ps more pessimistic, or where
it leaves out a path that flat times. Paths that only the model times are
listed. These are the partition's ``scan_out`` pins in ``func`` and
``rst_n`` in ``shift``, which flat holds constant through ``test_mode``.

On release 2.0 the check passes in every session. The view is nowhere kinder
than flat and at most 4 ps more pessimistic, with its guard band of 2 ps
included. The worst figures of the four instances in both modes, in ns of
model slack less flat slack (``make model-vs-flat`` in runs/signoff-7.rst):

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``sd_`` inputs
     - -0.001
     - -0.002
     - -0.001
     - -0.001 to -0.002
   * - ``rel_run``, ``cfg_`` inputs
     - -0.001 to -0.002
     - -0.002 to -0.003
     - -0.001 to -0.002
     - -0.001 to -0.003
   * - ``rst_n``
     - -0.003 to -0.004
     - -0.002
     - -0.003
     - -0.002 to -0.003
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - -0.001 to -0.002
     - -0.002
     - -0.001 to -0.002
     - -0.002
   * - ``out_data``, ``sts_``, ``sd_`` outputs
     - -0.001 to -0.003
     - -0.002
     - -0.002 to -0.003
     - -0.001 to -0.002
   * - ``scan_out``
     - -0.002 to -0.003
     - -0.002
     - -0.002
     - -0.002

A chip flow that times the block on the partition's views needs no margin of
its own for them. The figures hold for the layout of the hand-off, with the
hand-off SDC, and for a top whose nets meet the partition pins as this one's
do (under 17 fF on every output).

Before release 1.4 the partition's first cells lay up to 616 um from its
pins, a lumped pin capacitance could not carry that wire, and the views were
kinder than flat by up to 0.028 ns on hold (runs/model-vs-flat-2.rst). The
check still fails on those views.

Metal density
~~~~~~~~~~~~~

The block carries no metal fill. ``make metal-density`` measures the drawn
metal of each routing layer over the die, and its lowest and highest
coverage in windows of 800 by 800 um stepped by 400 um; the top's figures
include the partitions. Over the whole top the drawn metal is 26.4% on Metal1,
17.9% on Metal2, 26.0% on Metal3, 19.8% on Metal4, 21.7% on Metal5, 6.8% on
TopMetal1 and 20.4% on TopMetal2, with window figures within about 5 points
of these (runs/signoff-1.rst). The tables in the hand-off give the figures.
The chip's fill must add metal on every layer, over the block as well.

Pins
----

All signal ports are on three edges. The lane ports meet their SerDes on the
south edge in the package's lane order, the converter bus leaves the north
edge in channel order, and everything else enters from the west. The tables
below give the sides and groups. The exact order and position of every pin
is the one in the pin-order files of the hand-off, generated from the routed
DEF, which the tables do not repeat: in the routed partition, for example,
the scan pins stand in pairs at both ends of the north edge, and ``rst_n``,
``test_mode`` and ``scan_en`` just west of ``core_clk``.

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
       x = 30 + 927N to 917 + 927N um
   * - North
     - ``dac_data[0]`` to ``dac_data[255]``, ``dac_valid``, ``core_clk``,
       ``dac_data[256]`` to ``dac_data[511]``, west to east
     - evenly over the edge, 7.20 um apart, so the pins of converter c span
       about x = 14 + 461c to 468 + 461c um for c = 0 to 3, and 14 um further
       east for c = 4 to 7
   * - West
     - north to south: ``core_rst_n``, ``sysref``, ``reg_clk``, ``reg_rst_n``,
       ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - within the strip (the northern 303 um), 2.10 um apart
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
7.5 ns period and 0.25 ns of setup uncertainty. The maximum delays are in the
table; every input's minimum delay is -0.15 ns, so a partition whose clock
the top delivers up to 0.15 ns late still meets hold, and every output's is
0. Every output is closed against a load of 20 fF, which the top must not
exceed. ``make instance-budgets`` holds all four instances to them. In the
1.0 layout every timing budget holds, but 474 of the 564 partition outputs
carry more than 20 fF at the slow corner, up to 238 fF
(runs/instance-budgets.rst).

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
     - 4.5 ns input delay (recovery for ``rst_n``) in ``func``, 20 ns in
       ``shift``
     - 2.75 ns
   * - ``sts_`` outputs
     - 4.5 ns output delay
     - 2.75 ns
   * - ``scan_in``, ``scan_out``
     - 20 ns input and output delay in ``shift``; 5.5 ns in ``func``, where
       the chains carry no data
     - 20 ns in ``shift``, 1.75 ns in ``func``
   * - ``scan_en``, ``test_mode``
     - 20 ns input delay in ``shift``; held by case analysis in ``func``
     - 20 ns

The top's own ports carry the chip-level figures: 4.9 ns in and out for the
SerDes ports, 3.4 ns out for the converter bus, 3.0 ns in for SYSREF and 9 ns
in and out for the register port on ``reg_clk``. Each is driven or loaded as a
``sg13g2_buf_4`` with 20 fF. Port registers sit within the skew limit of the
mean clock arrival. Flat timing across both levels with extracted parasitics
is the final check of these budgets.

The partition has no budget on ``reg_clk``. Configuration written on
``reg_clk`` crosses into ``core_clk`` registers of the register block under
the top's crossing bound of 7.5 ns, and those registers drive the ``cfg_``
pins, six of them directly in the 1.0 layout (``cfg_polarity`` of partitions
0 and 1, ``cfg_sd_reset`` of partitions 0 to 2 and ``cfg_emb_len[0]`` of
partition 3). The bound ends at those registers, so no ``reg_clk`` path
reaches a partition pin, and the ``cfg_`` pins take their ``core_clk``
budget from the table.

Clock delivery
--------------

``core_clk`` enters at the centre of the north edge and ``reg_clk`` on the
west edge. The two are asynchronous, and crossings between them exist only in
the register block, through two-stage synchronizers. In shift mode both run at
25 MHz on the same pins.

Each partition's tree has an insertion delay target of about 1.4 ns at the
slow corner, from its ``core_clk`` pin through the lane's clock gate to the
mean of its registers; the routed partition measures 1.35 ns slow and
0.59 ns fast. The value used at the top is the one in the partition's timing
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

The sign-off power at the testbench's workload activity, with ``core_clk``
at 150 MHz, is 209.8 mW for the top level as its sign-off counts it and
41.9 mW for one partition alone, SRAMs included. At 133.33 MHz the partition
takes 38.5 mW and the top about 192.1 mW (its own cells at 38.1 mW and four
partitions at 38.5 mW). The sign-off's static drop is 0.23% in the partition
and 0.89% at the top at 150 MHz (release 2.0, runs/signoff-7.rst).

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
interface* (Resets). A driver that resets the core while a transfer can be in
flight must take an acknowledge that rises within three ``reg_clk`` edges of
``core_rst_n`` falling as possibly undone by the reset. That window rests on
the SDC's bound of one core period from ``core_rst_n`` to the register side's
synchronizer, which the hand-off SDC keeps.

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
     - Length
   * - Lane l (l = 0 to 3), four each
     - ``scan_in[4l +: 4]``, ``scan_out[4l +: 4]``
     - ``core_clk``
     - 449 or 450 flops
   * - Top core, three
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``core_clk``
     - 556, 557 and 557 flops
   * - Top register side, one
     - ``scan_in[19]``, ``scan_out[19]``
     - ``reg_clk``
     - 79 flops

Shift mode is ``scan_en`` = 1 and ``test_mode`` = 1 with both clocks at
25 MHz, so a full load takes about 25 us. ``test_mode`` holds both resets
inactive and ``scan_en`` opens the lanes' clock gates. There is no at-speed
capture mode. ``scan_out`` is low in functional mode, and ``scan_en`` and
``test_mode`` must be 0 there.

Spare cells
-----------

Both levels carry islands of spare cells for metal-only changes, four in the
partition and four in the top, each of four flops with reset, two
multiplexers, two XOR gates, six NAND and NOR gates, an AOI, an OAI, two
inverters and a buffer (*Zarasai-JRX specification*, Spare cells). Their
names start with ``spare_``. Every input is tied low by ``sg13g2_tielo``
cells and every output is open, except that each flop's clock pin is on the
clock tree of its island's registers, so a change that uses a spare flop
needs no new clock branch. A metal-only change reconnects them on the
routed database (global route from ``-start_incremental`` to
``-end_incremental``, the touched nets' wires destroyed, detailed route),
which ``make`` rebuilds exactly from the release commit at the pinned six
threads; the record of the release gives the checksums of the routed DEF.

Releases 1.4 to 2.0 place the spares afresh at their full count, 96 at each
level. Release 1.2 had used seven of the top's for ``EVENT.SYSREF_SEEN``,
which is now part of the RTL. The stage that made that change builds from
release 1.2's commit 0c534fa, and takes a change as a netlist of spare cell types bound to nets of
the routed database.

Release latency measurement
---------------------------

The top-level testbench measures the release latency of every lane at every
release. The latency runs from the release edge, at which the LEMC takes
``RELEASE.OFFSET`` and the release is issued, to the edge at which the lane's
slots in the converter output register (``dac_data``, with ``dac_valid``
high) carry its first released word, the start of an extended multiblock.

The testbench does not look inside the block. It predicts the LEMC from the
SYSREF edges that it drives, by the rule of *Zarasai-JRX interface* (SYSREF
and the LEMC), and takes as the release edge the latest edge before
``dac_valid`` rises at which that LEMC took the programmed offset. That edge
must also lie among the ones that the timing of its ``RELEASE`` write allows.
Each lane's slots are traced back to the transmitted word that they carry, so
a lane that started from another word would show another latency.

.. list-table::
   :header-rows: 1

   * - Run
     - E
     - Releases on lanes 0, 1, 2, 3
     - Latency on every lane (cycles)
     - Between the releases
   * - ``workload``
     - 4
     - 1, 1, 1, 1
     - 6
     -
   * - ``offsets``
     - 2
     - 2, 2, 2, 2
     - 6
     - core reset, new bit offsets
   * - ``fec``
     - 2
     - 3, 3, 3, 3
     - 6
     - lanes disabled and enabled with new skews
   * - ``window_e1``
     - 1
     - 6, 6, 6, 6
     - 6
     - core resets, offsets at both edges of the window
   * - ``window_e8``
     - 8
     - 6, 6, 6, 6
     - 6
     - core resets, offsets at both edges of the window
   * - ``core_reset``
     - 2
     - 5, 5, 5, 5
     - 6
     - core resets with one SYSREF pulse, SYSREF held high and periodic SYSREF
   * - ``reg_reset``
     - 2
     - 1, 1, 1, 1
     - 6
     - 18 register resets while the output runs, without a stop
   * - ``reset_cut``
     - 2
     - 3, 3, 3, 3
     - 6
     - both resets together, twice
   * - ``realign``
     - 2, 4
     - 16, 16, 16, 13
     - 6
     - SYSREF realignment by 5 cycles and back, changes of E
   * - ``remap``
     - 4
     - 5, 5, 5, 4
     - 6
     - crossbar commits, lane 3 disabled and enabled
   * - ``lanes``
     - 2
     - 7, 6, 7, 6
     - 6
     - lane enables, SerDes resets, ``sd_ready`` low on lane 2
   * - ``emb_error``
     - 4
     - 9, 9, 9, 9
     - 6
     - losses of lock

The latency is 6 cycles on every lane at every release (64, 63, 64 and 59
on lanes 0 to 3), with ``core_clk`` at 6.667 ns and again at 7.5 ns, within
the specification's limit of 7 and equal on all lanes, with a lane spread of
0.
It does not change across core reset, register reset or SYSREF realignment.
After a core reset each transmitted word also reaches the bus at the same
edge as before (the transmitter-to-bus latency is equal), a register reset
leaves the output running, and a realignment moves the output by exactly the
SYSREF move of 5 cycles and back.

``signoff run signoff/jrx_top.toml --only bench`` reproduces the figures as
``bench_release_latency_cycles`` and ``bench_release_latency_laneN_cycles``.
Each run's log prints its ``FIGURE release_latency_laneN_cycles`` lines and,
for each lane, a ``NOTE`` with its number of releases and its smallest and
largest latency.

Two-lane derivative
-------------------

``jrx_top_l2`` is a hard macro of its own, 1,874.40 by 1,202.04 um (the
limit is 1,874.40 by 1,239.84 um), for a 4-channel DAC. Two instances of the
released partition stand along its south edge, the ``jrx_lane`` of release
2.2 with its GDS, LEF and timing views unchanged, and the top logic fills a
strip of 230 um along the north edge. It runs on the clocks, supply, resets and scan mode of
``jrx_top``. Its ports and registers are given in *Zarasai-JRX interface*
(Two-lane derivative), and its outline and strip are derived in
*Zarasai-JRX specification* (Two-lane derivative). ``make handoff`` writes
its views to ``build/handoff/jrx_top_l2/`` beside the full link's, the same
set of files with its own hand-off SDC and check, and ``make handoff-flat``
times it from the hand-off alone at the grade that ``SPEED_GRADE`` gives.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Placement
   * - South
     - for lane N = 0 and 1, west to east: ``laneN_sd_data[0]`` to
       ``laneN_sd_data[131]``, ``laneN_sd_ready``, ``laneN_sd_reset``,
       ``laneN_sd_polarity``
     - each group directly under the south pins of partition N, which spans
       x = 30.24 + 926.88N to 917.28 + 926.88N um
   * - North
     - ``dac_data[0]`` to ``dac_data[127]``, ``dac_valid``, ``core_clk``,
       ``dac_data[128]`` to ``dac_data[255]``, west to east
     - 7.20 um apart in channel order, with ``core_clk`` at the centre
       between converters 1 and 2
   * - West
     - north to south: ``core_rst_n``, ``sysref``, ``reg_clk``, ``reg_rst_n``,
       ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``scan_en``, ``test_mode``,
       ``scan_in[10:0]``, ``scan_out[10:0]``
     - 107 pins at the full link's 2.10 um, from y = 1,197.42 um down to
       974.82 um, all beside the strip
   * - East
     - none
     -

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks and the top's port budgets are those of ``jrx_top``, and the
partition budgets hold in both instances as in all four of the full link
(Partition budgets). Every budget counts from the mean clock arrival at the
level's registers, and port registers sit within the skew limit of that
mean.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup / hold uncertainty
   * - ``core_clk``
     - 6.667 ns (150 MHz) or 7.5 ns (133.33 MHz)
     - 40 ns
     - 0.25 / 0.05 ns
   * - ``reg_clk``
     - 20 ns
     - 40 ns
     - 0.6 / 0.05 ns

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Left inside, 150 / 133.33 MHz
   * - ``lane0_sd_*``, ``lane1_sd_*``
     - ``core_clk``
     - 4.9 ns input and output
     - 1.517 / 2.35 ns
   * - ``dac_data``, ``dac_valid``
     - ``core_clk``
     - 3.4 ns output
     - 3.017 / 3.85 ns
   * - ``sysref``
     - ``core_clk``
     - 3.0 ns input
     - 3.417 / 4.25 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``reg_clk``
     - 9 ns input and output
     - 10.4 ns
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 10 ns in ``shift``, 1.0 ns in ``func``, where the chains carry no data
     - 29.75 ns (``core_clk``) or 29.4 ns (``reg_clk``) in ``shift``

Every minimum delay is 0. Each port is driven by a ``sg13g2_buf_4``, and
each output is loaded with 20 fF. The sign-off of the derivative times the
same budgets in ``shift`` as in ``func``, apart from the scan ports.

Release latency of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's release latency is measured as the full link's (Release
latency measurement), by the top-level testbench built with ``JRX_LANES=2``,
whose transmitters, reference model and scoreboard then cover two lanes. It
runs the full link's twelve runs on two lanes. Each lane's latency runs from
the release edge, which the testbench predicts from the SYSREF edges that it
drove and the programmed offset, to the edge at which the lane's first
released word, traced back to the transmitted word, is on ``dac_data`` with
``dac_valid`` high.

Each run prints these lines:

- ``FIGURE release_latency_cycles``, the largest latency over both lanes and
  every release,
- ``FIGURE lane_latency_spread_cycles``, the largest difference between the
  two lanes at one release,
- ``FIGURE release_latency_lane0_cycles`` and
  ``FIGURE release_latency_lane1_cycles``, each with a ``NOTE`` that gives the
  lane's number of releases and its smallest and largest latency,
- ``FIGURE throughput_gbps``, from the ``workload`` run.

The bench also fails a run on any cycle without ``dac_valid`` between a
release and the next stop, so that a stall cannot pass on the strength of the
throughput figure. ``signoff run signoff/jrx_top_l2.toml --only bench`` runs the bench
at 6.667 ns and holds its figures to the derivative's limits: a latency of at
most 7 cycles, a spread of 0, no change of latency across resets and SYSREF
realignment, and at least 38.39 Gb/s (256 bits every 6.667 ns). The locked
minimum of 34.13 Gb/s is the figure at 7.5 ns, for the bench run at that
period.

On the release build the derivative's latency is 6 cycles on both lanes in
every run, with a spread of 0, at both periods, and its throughput is
38.398 Gb/s at 6.667 ns and 34.133 Gb/s at 7.5 ns (``make l2-bench-133``).
The full link's is 6 cycles on every lane, so one release offset serves both
products.
