instance-budgets-1 to -3: the lane budgets in its four instances
================================================================

The lane is signed off against one set of port budgets, each counted from the
mean clock arrival at its own flops. The flat design passes at both corners in
both modes, but that alone does not show that the top keeps to those budgets in
every position. ``make instance-budgets`` times the flat design once for each
mode and corner (slow with the maximum RC extraction of both levels, fast with
the minimum) and holds every lane pin of ``u_lane0`` to ``u_lane3`` to the
lane's budget table, which ``flow/budgets.tcl`` writes from the lane SDC in a
session of its own. The comparison, per pin:

- input setup: latest arrival minus the instance's mean, at most the max budget
- input hold: earliest arrival minus the mean, at least the min budget
- output setup: period minus setup uncertainty minus (required time minus the
  mean), at most the max budget, because the lane's own output check charges
  the same 0.25 ns
- output hold: the mean plus hold uncertainty minus the earliest required
  time, at least the min budget

The mean is that of the instance's rising-edge flops, midway between each
flop's early and late arrival, without the SRAMs and the clock gate. It
lay at 2.159 to 2.230 ns at slow and 0.872 to 0.878 ns at fast.

We ran the targets' do- parts on the files of the last routed layout of both
levels (lane 889.44 x 933.66 um, top 3,737.76 x 1,273.86 um), with their
maximum and minimum RC extractions::

    make do-instance-budgets do-instance-budgets-selftest do-model-vs-flat do-model-vs-flat-selftest

All four sessions fail::

    FAIL u_lane3 cfg input setup: 4 of 6 pins over the budget, worst cfg_sd_reset by 0.820 ns
    FAIL u_lane2 scan input setup: 4 of 4 pins over the budget, worst scan_in[2] by 1.812 ns
    FAIL u_lane3 sd input setup: 133 of 133 pins over the budget, worst sd_ready by 0.153 ns
    FAIL u_lane1 sd output setup: 2 of 2 pins over the budget, worst sd_polarity by 0.146 ns
    FAIL u_lane0 sd input hold: 132 of 133 pins over the budget, worst sd_data[42] by 0.071 ns
    budgets func slow: FAIL, 17 faults

with 5 faults at func fast, 14 at shift slow and 5 at shift fast. The flat
sessions on the same files pass (setup +0.166 ns at func slow, hold +0.054 ns
at fast), so no path fails. The misses are budgets that the top does not
leave to the lane.

Results
-------

Worst margin per instance in ns, functional mode. A negative margin is a
miss. The scan output row is empty because ``scan_out`` is constant in this
mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow: ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - Hold, fast: ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``sd_`` inputs (5.2 / 0)
     - -0.083
     - -0.088
     - -0.151
     - -0.153
     - -0.025
     - -0.022
     - -0.021
     - -0.018
   * - ``sd_`` outputs (5.2 / 0)
     - -0.009
     - -0.146
     - -0.083
     - -0.080
     - +0.154
     - +0.091
     - +0.090
     - +0.087
   * - ``out_data`` (4.5 / 0)
     - +3.396
     - +3.432
     - +3.476
     - +3.487
     - +0.050
     - +0.053
     - +0.052
     - +0.037
   * - ``sts_`` (4.5 / 0)
     - +1.383
     - +0.477
     - +0.869
     - +0.537
     - +0.089
     - +0.231
     - +0.150
     - +0.395
   * - ``rel_run`` (4.5 / 0)
     - +1.463
     - +2.455
     - +3.372
     - +3.734
     - +0.826
     - +0.485
     - +0.269
     - +0.161
   * - ``cfg_`` (4.5 / 0)
     - +0.232
     - +0.401
     - -0.052
     - -0.820
     - +0.196
     - +0.464
     - +0.870
     - +1.113
   * - ``rst_n`` (4.5 / 0)
     - +3.429
     - +2.159
     - +3.233
     - +3.686
     - +0.268
     - +0.559
     - +0.304
     - +0.172
   * - ``scan_in`` (3.75 / 0)
     - +0.875
     - -0.480
     - -1.812
     - -1.741
     - -0.006
     - +0.353
     - +0.456
     - +0.434

In shift mode the ``sd_``, ``out_data``, ``sts_``, ``rel_run`` and ``rst_n``
rows are the same. ``cfg_enable`` is no longer timed through the clock gate,
so ``u_lane0`` gains (+2.126), and the other ``cfg_`` figures stay. Against the
20 ns shift budget, ``scan_in`` keeps +6.313 ns or more and ``scan_out``
+8.684 ns or more at slow. The hold margins at fast are as above, with
``scan_out`` at +0.151 ns or more. Setup at fast passes in every row (+0.144 ns
or more), and hold at slow fails only on ``sd_`` inputs (-0.071 ns) and
``scan_in[0]`` of ``u_lane0`` (-0.004 ns).

Causes
------

- ``cfg_`` into ``u_lane2`` and ``u_lane3``: ``u_regs.sd_reset[3]`` reaches
  ``u_lane3/cfg_sd_reset`` through four repair inverters (``rebuffer3277``,
  ``rebuffer3276``, ``rebuffer8407``, ``rebuffer8408``) of 0.9 to 1.3 ns each,
  and arrives 5.320 ns after the lane's mean, against 4.5 ns. The flat path
  still meets by +0.801 ns, because the lane's own part is short.
- ``scan_in`` in functional mode: the top's scan ports take a quarter period
  (1.875 ns) and leave a quarter for the wires to the lanes' chain pins. The
  routes from the west edge to lanes 1 to 3 take up to 3.5 ns
  (``scan_in[10]`` to ``u_lane2/scan_in[2]``: ``input2487`` 0.717 ns,
  ``rebuffer3352`` 1.241 ns, ``rebuffer3353`` 1.504 ns).
- ``sd_`` inputs: the top's SerDes budget of 4.9 ns leaves 0.3 ns before the
  lane's 5.2 ns. The top's input budget counts from its reference flop at its
  late arrival (2.344 ns), which is 0.114 to 0.185 ns after the lane means,
  and the port buffer (``sg13g2_buf_4``) takes up to a further 0.27 ns at
  slow. For ``u_lane2/sd_ready`` the figure is 7.513 - 2.162 = 5.351 ns.
- ``sd_`` outputs: the lane's ``sg13g2_buf_1`` output buffer drives about
  95 fF of wire to the top's port buffer, which then takes 0.40 ns.
- ``sd_`` input hold and ``scan_in[0]``: the top's min delay of 0 counts
  from the reference flop's early arrival, and the port buffer is faster than
  the gap between that arrival and the lane's mean.

Counting from the mean leaves out how the timer applies a budget, from a
reference flop's late or early arrival and with credit for the shared part of
the clock path. At slow the lane flops' early and late arrivals lie about
0.145 ns either side of their mean, and 0.063 ns at fast. Misses smaller than
that (the ``sd_`` hold rows, ``scan_in[0]``, ``u_lane0`` ``sd_`` outputs)
can therefore lie within the method's own error. The ``cfg_`` and ``scan_in``
setup misses lie well beyond it.

Hand-off set
------------

``make do-handoff-flat`` ran on a hand-off folder that held the same files
under the hand-off names, with ``constraints/jrx_top.sdc`` in place of the
resolved SDC of each mode and corner, which did not exist yet. Flat timing
read only that folder and the kit's libraries:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Flat timing
     - Budgets per instance
   * - func, slow
     - +0.166
     - +0.160
     - PASS
     - FAIL, 17
   * - func, fast
     - +1.727
     - +0.054
     - PASS
     - FAIL, 5
   * - shift, slow
     - +1.362
     - +0.161
     - PASS
     - FAIL, 14
   * - shift, fast
     - +5.206
     - +0.054
     - PASS
     - FAIL, 5

The budget rows are the same as above.

Timing model against flat
-------------------------

``make do-model-vs-flat`` times the top at slow with the lane's
``jrx_lane_slow.lib`` and then flat, and compares every path between the top
and a lane, keyed by the lane pin and the path's other end. The model is kinder
than flat on 1,211 of 2,392 functional paths and 1,215 of 2,408 in shift
mode, and it leaves out none that flat times. Worst model slack minus flat
slack, in ns, over the four instances:

.. list-table::
   :header-rows: 1

   * - Paths
     - Current slow view
     - View from the maximum RC extraction
   * - ``out_data``, setup
     - +0.156
     - +0.002
   * - ``sts_``, setup
     - +0.185
     - +0.002
   * - ``cfg_``, setup / hold
     - +0.061 / +0.045
     - +0.000 / +0.006
   * - ``rst_n``, hold
     - +0.069
     - +0.000
   * - ``sd_`` inputs, setup / hold (from ports)
     - +0.003 / +0.053
     - +0.051 / -0.006
   * - ``sd_`` outputs, setup / hold (to ports)
     - +0.120 / -0.060
     - -0.015 / +0.051

The slow view is written from the lane's nominal extraction, while flat at slow
reads the maximum one. With the lane's nominal SPEF in the flat session
instead, the paths between flops agree within 5 ps. A slow view written by
``flow/partition_views.tcl`` from ``jrx_lane_max.spef`` into a scratch folder
brings them within 6 ps. We did not trace that remainder.

Paths from and to the top's ports differ for another reason. The top's port
budgets count from the flop nearest the mean, and that is
``u_xbar.active[68]`` (late arrival 2.294 ns) when the lanes are models but
``u_lane0/u_gearbox.blocks[11]`` (2.344 ns) in the flat design, whose mean
counts the lanes' flops too. Those 50 ps remain after the view is changed.

The selftests pass. A copy of the functional budget table with ``out_data``
cut to 0.5 ns fails in all four instances (worst ``out_data[16]`` of
``u_lane0`` by 0.604 ns), one without the ``rst_n`` row fails with
``u_lane0/rst_n has no budget`` and the like, and the fast view given as the
slow model fails as kinder on ``out_data`` by up to 2.115 ns.

Not checked
-----------

- The drive and load of the budgets. Lane inputs see transitions of up to
  0.98 ns at slow (``u_lane0/cfg_polarity``), where the lane SDC assumes a
  ``sg13g2_buf_4`` driver. The nets behind ``sd_polarity`` and ``sts_start``
  carry 98 and 185 fF in all, against the 20 fF load of the lane SDC.
- The typical corner, and the model comparison at fast.
- The model comparison after a change of the view. The column above comes
  from a scratch view, not from ``make lane-views``.


instance-budgets-2: the signed-off layout
-----------------------------------------

The layout of commit a7ae919 passes ``make instance-budgets`` in both modes
at both corners, inside ``make signoff`` on a clean checkout
(runs/signoff-1.rst). What changed since instance-budgets-1:

- cfg_ inputs of lanes 2 and 3: each lane's polarity, SerDes reset and copy
  of E now stand at that lane's station, and the lane enables, E, the offset
  and the reference phase with the release controller at the strip's
  centre, instead of the register block at the west end (runs/top-route-3.rst).
- scan_ ports in func: the lane's budget leaves the partition 2.0 ns and the
  top the rest, and the top's scan ports take 1.0 ns there; the chains carry
  no data in func.
- sd_ inputs: the check takes an input's arrival at the inputs of the cell
  that drives the pin in the top, because the lane's constraints put a
  sg13g2_buf_4 in front of every input and count its delay into the pin's
  load after the budget. Measured at the pin, ``sd_ready`` of lanes 0 and 1
  came out 7 and 12 ps over: its port register sits 570 um inside the lane,
  and the top's buffer drove that wire.
- The means: the late mean is taken where the outside launches for setup or
  captures for hold, and the early mean otherwise, as the timer applies the
  clock's derates to a budget; instance-budgets-1 took their midpoint.
- Hold of the inputs: with the mean counted that way, the SerDes and
  configuration inputs of lanes 2 and 3 missed their hold budget of 0 by up
  to 0.08 ns at the slow corner, where those lanes' flops sat 0.09 ns after
  the top's mean. The lane's inputs now take a hold budget of -0.15 ns, the
  limit within which the top delivers each partition's clock.
- In shift, the rel_, cfg_ and rst_n inputs take half the period, as the
  scan ports do; the top's test controls reach them through the reset bypass
  with a quarter period of their own.

Smallest margin of each group over the four instances, func mode (shift is
the same except where noted), in ns:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - sd_ inputs
     - +0.286
     - +0.077
     - +0.274
     - +0.125
   * - sd_ outputs
     - +0.006
     - +0.315
     - +0.186
     - +0.099
   * - out_
     - +3.952
     - +0.216
     - +4.266
     - +0.103
   * - sts_
     - +1.013
     - +0.345
     - +3.269
     - +0.145
   * - rel_
     - +3.226
     - +0.607
     - +4.070
     - +0.285
   * - cfg_ (shift: setup +0.018 slow, +0.014 fast)
     - +0.768
     - +0.152
     - +0.764
     - +0.110
   * - rst_n (shift: setup +0.025 slow, +0.015 fast)
     - +0.775
     - +0.178
     - +0.765
     - +0.116
   * - scan_in
     - +2.406
     - +0.168
     - +3.810
     - +0.158

``scan_out`` is constant in func and has margins of +8.152 ns or more in
shift. The selftest (``make instance-budgets-selftest``) fails on its two bad
tables as it must, and ``make handoff-flat`` passes the same check from the
hand-off set alone. The loads on the lane's outputs are still not compared
with the 20 fF of its constraints.


instance-budgets-3: loads on the lane outputs, reg_clk, antenna diodes
-----------------------------------------------------------------------

We ran the check again on the routed files of the release 1.0 build (commit
a7ae919, the layout of instance-budgets-2), unchanged, with three additions
to ``scripts/instance_budgets.tcl``::

    make do-instance-budgets do-instance-budgets-selftest

All four sessions fail, each with 12 faults and all of them loads. No timing
row misses its budget, and no pin is timed from ``reg_clk``::

    budgets func slow loads: 564 lane outputs, 474 over the load of their row
    FAIL u_lane1 out output load: 114 of 128 pins over the load of the table, worst out_data[73] at 112.19 fF against 20.00 fF
    FAIL u_lane1 scan output load: 1 of 4 pins over the load of the table, worst scan_out[0] at 238.48 fF against 20.00 fF
    FAIL u_lane0 sts output load: 7 of 7 pins over the load of the table, worst sts_start at 188.28 fF against 20.00 fF
    budgets func slow: FAIL, 12 faults

The selftest passes: each of its six bad inputs fails for its own reason.

reg_clk at lane pins
~~~~~~~~~~~~~~~~~~~~

instance-budgets-2 noted "6 reports at lane pins name reg_clk" in every
session. The six pins are ``cfg_polarity`` of ``u_lane0`` and ``u_lane1``,
``cfg_sd_reset`` of ``u_lane0`` to ``u_lane2`` and ``cfg_emb_len[0]`` of
``u_lane3``. Each is driven straight by a ``core_clk`` flop of the register
block (``u_regs.polarity[0]``, ``u_regs.sd_reset[2]``,
``u_regs.emb_len_lane[9]`` and so on). The check took the arrivals at every
input of the driving cell, and at those flops' D pins the write data arrives
from ``reg_clk`` under the crossing bound. A probe at func slow found no
timing path from or to ``reg_clk`` through any lane pin, and the changed
check, which reads every lane pin, finds no other clock in any session.
Reading every input of a driving flop also gave the small shift margins of
instance-budgets-2 on ``cfg_`` and ``rst_n`` (+0.014 to +0.025 ns against
20 ns). The falling edge of the 40 ns clock at the flop's clock pin, 21.6 to
21.8 ns, was taken as data.

For a register that drives a lane input the check now takes the latest
arrival at its output and the earliest at its clock pin. A pin timed from any
clock other than ``core_clk`` is a fault with its name, so a new crossing to
a lane pin fails. The lane keeps no ``reg_clk`` budget (doc/integration.rst,
Partition budgets).

Antenna diodes
~~~~~~~~~~~~~~

Every session warned, up to the timer's limit of 1,000 messages, that the
top's SPEF names pins that the netlist lacks::

    [WARNING STA-1647] .../jrx_top_max.spef: net reg_clk has no pin ANTENNA_1:A.
    [WARNING STA-1654] .../jrx_top_max.spef: net _00166_ has no node u_lane0_sts_corrected_gate_diode1:A.

The top's DEF and SPEF hold 1,164 ``sg13g2_antennanp``: 592 beside the lane
inputs and 569 beside the gates that lane outputs drive, placed before the
global route, and ``ANTENNA_1`` to ``ANTENNA_3``, which the router's repair
put on ``reg_clk``, ``core_clk`` and ``reg_addr[5]``. The lane's DEF and SPEF
hold 3 more. Neither routed netlist has any, so the timer dropped each
diode's pin (up to 1.89 fF at slow) and the wire at its node. The check now
puts the diodes back into its session before it reads the SPEF, and fails on
any other SPEF name that the design lacks. The warnings are gone. The worst
margins of the groups that the register change does not touch moved by up
to 6 ps, except ``u_lane1`` ``sts_`` setup at slow, which lost 20 ps
(+1.371 to +1.351 ns). Flat timing still leaves the diode loads out.

Results
~~~~~~~

Smallest margin of each group over the four instances in ns, func mode, from
instance-budgets-2 to -3 (shift is the same except where noted):

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``sd_`` inputs
     - +0.286 / +0.287
     - +0.077 / +0.077
     - +0.274 / +0.274
     - +0.125 / +0.125
   * - ``sd_`` outputs
     - +0.006 / +0.007
     - +0.315 / +0.319
     - +0.186 / +0.186
     - +0.099 / +0.100
   * - ``out_``
     - +3.952 / +3.953
     - +0.216 / +0.221
     - +4.266 / +4.265
     - +0.103 / +0.105
   * - ``sts_``
     - +1.013 / +1.009
     - +0.345 / +0.350
     - +3.269 / +3.267
     - +0.145 / +0.147
   * - ``rel_``
     - +3.226 / +3.228
     - +0.607 / +0.607
     - +4.070 / +4.071
     - +0.285 / +0.285
   * - ``cfg_`` (shift setup: +0.018 / +16.842 slow, +0.014 / +18.970 fast)
     - +0.768 / +1.342
     - +0.152 / +0.152
     - +0.764 / +3.469
     - +0.110 / +0.110
   * - ``rst_n`` (shift setup: +0.025 / +18.544 slow, +0.015 / +19.468 fast)
     - +0.775 / +3.044
     - +0.178 / +0.178
     - +0.765 / +3.968
     - +0.116 / +0.116
   * - ``scan_in``
     - +2.406 / +2.407
     - +0.168 / +0.168
     - +3.810 / +3.811
     - +0.158 / +0.158

Loads on the lane outputs against the 20 fF of the lane's constraints, both
modes alike. Pins over 20 fF, and the largest load of each group with its
wire and pin parts:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Over 20 fF, slow (fast)
     - Largest, slow
     - Wire + pins, fF
     - Largest, fast
   * - ``out_data`` (4 x 128)
     - 439 (415)
     - 112.19 fF, ``u_lane1/out_data[73]``
     - 107.45 + 4.74
     - 89.42 fF
   * - ``sts_`` (4 x 7)
     - 27 (27)
     - 188.28 fF, ``u_lane0/sts_start``
     - 183.75 + 4.54
     - 149.11 fF
   * - ``scan_out`` (4 x 4)
     - 8 (9)
     - 238.48 fF, ``u_lane1/scan_out[0]``
     - 234.30 + 4.18
     - 188.43 fF
   * - ``sd_reset``, ``sd_polarity`` (4 x 2)
     - 0 (0)
     - 6.95 fF, ``u_lane2/sd_reset``
     - 1.27 + 5.68
     - 7.02 fF

In all, 474 of the 564 outputs are over at slow and 451 at fast, 475 at one
corner or both (``u_lane2/scan_out[1]`` only at fast, 20.05 fF, where the
fast Liberty gives the scan pins more capacitance). Only ``sts_emb_lock`` of
``u_lane1`` among the status outputs, and 73 of the 512 ``out_data`` pins,
stay within 20 fF. The loads are wire: ``out_data`` runs from the lanes'
north edges to the flops of the bus stations (``u_station1.out_data[73]``),
the status outputs to the top's first repair buffer (``rebuffer3259`` for
``u_lane0/sts_start``), and ``scan_out`` to the top's scan-out port buffers
(``output3217`` for ``u_lane1/scan_out[0]``). The SerDes outputs drive only
their port buffers, and the 98 fF of instance-budgets-1 lie inside the lane.

Flat timing passes with these loads, since it reads the same extraction, but
the lane's own sign-off closes its outputs against 20 fF. A probe at func
slow on the same files found no capacitance or slew violation in the flat
design: the worst output, ``u_lane1/scan_out[0]``, drives 243 fF in all from
a ``sg13g2_buf_1``, whose limit is 300 fF. The full table is
``build/budgets/instances/instance_loads.txt``, and each session's log lists
its five worst pins.

We changed neither the layout nor the flow. The outputs need buffering in the
top, close to the lane pins, or a lane load figure that covers them.

Not checked
~~~~~~~~~~~

- The selftest does not exercise the faults for an output whose load cannot
  be read (no net, no net in the SPEF, an unparsed total, different pins in
  the SPEF and the netlist), nor the fault for a SPEF pin on another net. A
  SPEF that lacks a net already fails the annotation check before the loads
  are read.
- The loads count coupling capacitance as grounded, which is the SPEF's
  total, and take each pin's largest Liberty capacitance.
- The typical corner.
