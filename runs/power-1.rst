power-1: power at the workload, release 2.1
============================================

Every figure here comes from the sign-off of release 2.1 (commit b6c84fd,
``make signoff`` in /work/r21, record runs/signoff-8.rst) and from the
project's own scripts run on its files. The sign-off simulates the
``workload`` run (``+test=workload +period_ns=6.667``) on the final netlist,
annotates the activity of every pin and computes power with OpenSTA at the
typical corner. The lane's activity is taken from ``u_lane0``. It gave the
lane 41.869 mW and the top 209.803 mW, in which each of the four lanes
counts with the lane's own figure. The targets are 38.0 mW for the lane and
190.0 mW for the top, both at 6.667 ns on the sign-off's figure.

We ran ``make power-breakdown`` (``scripts/power.mk``) on that run's folders,
with the RTL and testbench of a clone of b6c84fd::

    make power-breakdown POWER_LANE_DIR=/var/cache/r21-build/signoff/jrx_lane \
        POWER_TOP_DIR=/var/cache/r21-build/signoff/jrx_top POWER_SOURCE=<clone of b6c84fd>

``scripts/power_breakdown.py`` reads each level's ``instances.tsv``,
``clocks.log``, ``report.json`` and routed netlist. It fails unless the
classes add up to the sign-off's total and each class to the sign-off's
class figure within 0.01 mW, and both levels agreed to the fourth decimal.
``scripts/register_hold.py`` reads a VCD of the same workload on the RTL
(``scripts/power_dump_tb.sv`` around the locked testbench, built with
Verilator on four threads and run with ``+verilator+seed+1``). That run
passed, ended at 49,923.3 ns as the sign-off's did, and gave 76.796 Gb/s.
The target also runs the breakdown on a copy of the lane's folder with one
logic cell's row taken out, and on one without ``clocks.log``, and requires
both to fail::

    power_breakdown: instances of the netlist without power: ['_07648_']
    power_breakdown: .../broken/power/clocks.log is missing or empty

Where the power goes
--------------------

.. list-table:: Classes (mW)
   :header-rows: 1

   * - Class
     - Lane
     - Top
   * - Clock tree
     - 3.357 (the clock gate 0.006)
     - 5.408
   * - Sequential
     - 13.504
     - 13.947
   * - Combinational
     - 4.150
     - 22.972
   * - Macros
     - 20.858 (four SRAMs)
     - 167.476 (four lanes)
   * - Total
     - 41.869
     - 209.803

The SRAMs are half of the lane. At the top the lanes are 80%, and of the
top's own 42.327 mW the crossbar takes 27.771 mW.

A register or macro belongs to the unit in its name. Every other cell
belongs to the unit of the registers, macros and ports that its output
reaches forward through logic, and a cell that reaches several units is
shared (mostly the upper clock tree, the resets and scan enable). Scan-data
and scan-enable pins count only where nothing else is reached.

Lane by unit (mW):

====================  =====  ==========  =============  =====  =====  ======
Unit                  Clock  Sequential  Combinational  SRAM   Total  Share
====================  =====  ==========  =============  =====  =====  ======
``u_sram0``           0.005       0.000          0.228  5.216  5.449  13.01%
``u_sram1``           0.005       0.000          0.194  5.213  5.413  12.93%
``u_gearbox``         0.315       3.671          1.395  0.000  5.380  12.85%
``u_sram2``           0.011       0.000          0.089  5.215  5.315  12.70%
``u_sram3``           0.005       0.000          0.082  5.213  5.300  12.66%
``u_descrambler``     0.222       2.856          0.930  0.000  4.008   9.57%
``u_fec.u_table``     0.396       2.336          0.008  0.000  2.740   6.54%
shared                2.199       0.000          0.212  0.000  2.411   5.76%
``jrx_lane``          0.030       1.548          0.243  0.000  1.821   4.35%
``u_write_control``   0.010       1.387          0.000  0.000  1.398   3.34%
``u_fec.u_syndrome``  0.020       0.477          0.478  0.000  0.974   2.33%
``u_fec.u_decoder``   0.063       0.348          0.093  0.000  0.504   1.20%
``u_header_lock``     0.077       0.380          0.001  0.000  0.458   1.09%
ports                 0.000       0.000          0.182  0.000  0.182   0.43%
``u_mb_align``        0.000       0.119          0.004  0.000  0.123   0.29%
``u_read_control``    0.000       0.112          0.004  0.000  0.116   0.28%
spares                0.000       0.100          0.000  0.000  0.100   0.24%
``u_start_tracker``   0.000       0.098          0.001  0.000  0.099   0.24%
``u_emb_lock``        0.000       0.040          0.004  0.000  0.045   0.11%
``u_fec``             0.000       0.032          0.002  0.000  0.034   0.08%
(fill, tap, antenna)  0.000       0.000          0.000  0.000  0.000   0.00%
====================  =====  ==========  =============  =====  =====  ======

Top by unit (mW):

===========================  =====  ==========  =============  ======  ======  ======
Unit                         Clock  Sequential  Combinational  Lanes   Total   Share
===========================  =====  ==========  =============  ======  ======  ======
``u_lane3``                  0.024       0.000          0.362  41.869  42.255  20.14%
``u_lane2``                  0.028       0.000          0.313  41.869  42.210  20.12%
``u_lane1``                  0.012       0.000          0.283  41.869  42.164  20.10%
``u_lane0``                  0.017       0.000          0.235  41.869  42.121  20.08%
``u_xbar``                   1.525       6.594         19.652   0.000  27.771  13.24%
shared                       2.967       0.000          0.121   0.000   3.089   1.47%
``u_station1``               0.115       1.362          0.256   0.000   1.733   0.83%
``u_station2``               0.150       1.306          0.240   0.000   1.696   0.81%
``u_station0``               0.139       1.221          0.275   0.000   1.635   0.78%
``u_regs``                   0.258       1.319          0.001   0.000   1.578   0.75%
``u_station3``               0.087       1.210          0.208   0.000   1.505   0.72%
ports                        0.000       0.000          0.984   0.000   0.984   0.47%
``u_reg_port``               0.062       0.343          0.013   0.000   0.418   0.20%
``u_release``                0.025       0.306          0.025   0.000   0.355   0.17%
spares                       0.000       0.107          0.000   0.000   0.107   0.05%
``u_lemc``                   0.000       0.093          0.003   0.000   0.096   0.05%
``u_lane_reset``             0.000       0.046          0.000   0.000   0.046   0.02%
``u_core_reset``             0.000       0.014          0.000   0.000   0.014   0.01%
``u_reg_port.u_req_sync``    0.000       0.011          0.000   0.000   0.011   0.01%
``u_reg_reset``              0.000       0.006          0.001   0.000   0.007   0.00%
``u_reg_port.u_core_ready``  0.000       0.004          0.000   0.000   0.004   0.00%
``u_reg_port.u_ack_sync``    0.000       0.004          0.000   0.000   0.004   0.00%
(fill, tap, antenna)         0.000       0.000          0.000   0.000   0.000   0.00%
===========================  =====  ==========  =============  ======  ======  ======

Switching at the top by kind of net
-----------------------------------

A net is classed by where its values start (backward through logic to
registers, macros and ports) and where they end (forward). The top's own
switching is 21.242 mW.

.. list-table::
   :header-rows: 1

   * - Kind of net
     - Switching (mW)
     - Share
   * - lane outputs to the bus stations
     - 0.528
     - 2.49%
   * - bus stations through the crossbar
     - 15.362
     - 72.32%
   * - crossbar selects to the multiplexers
     - 0.000
     - 0.00%
   * - crossbar multiplexers to the converter output register
     - 0.938
     - 4.42%
   * - converter output register to the ports
     - 0.749
     - 3.52%
   * - clock tree
     - 2.987
     - 14.06%
   * - other
     - 0.677
     - 3.19%

Note that the wires from each lane's output pins are driven by the lane
macro, which the sign-off counts at zero in the top. Those loads are in the
lane's own figure, at the 20 fF budget load on every output. The 0.528 mW
are the top's port buffers between the lanes and the stations.

The broadcast of each station bit to the 32 output slots is what the
crossbar costs. Its 4,105 repeaters take 18.237 mW of ``u_xbar``'s
27.771 mW (14.449 mW switching, 3.788 mW internal and leakage), and the
station registers that drive them switch another 0.913 mW, 19.151 mW in all
or 45% of the top's own power. The multiplexer trees switch 0.938 mW.

Register groups that hold
-------------------------

A group is one RTL register with all its bits, one per entry where the RTL
has an unpacked array. It holds on an edge of its own clock when no bit
changes there. The lane's groups are clocked by the gated ``u_lane0.clk``,
which ran on 5,799 of the 7,488 ``core_clk`` edges (77.44%), and the top's
by ``core_clk`` or ``reg_clk`` (2,496 edges). Gateable power is the held
share times the group's sequential power in the sign-off's
``instances.tsv``. The clock leaves are the leaf buffers' power shared out
by the registers that they clock. E marks a group that synthesis built with
an enable. The four lanes agree closely, and the widest spread is
``u_header_lock.hold`` at 96.57 to 97.65%.

Lane (``u_lane0``), the 20 largest by gateable power (mW):

===============================  ====  ==  =======  ======  ========  =============  =================
Group                            Bits  En  Held     Seq mW  Gateable  Leaves x held  Lanes 0 to 3
===============================  ====  ==  =======  ======  ========  =============  =================
``u_fec.u_table.mask``            128      100.00%   0.652     0.652          0.171  100.00 to 100.00%
``u_header_lock.history``          64  E   100.00%   0.321     0.321          0.084  100.00 to 100.00%
``u_descrambler.scrambled``       128       15.99%   1.278     0.204          0.028    15.97 to 15.99%
``u_descrambler.out_data``        128       16.12%   1.085     0.175          0.028    16.12 to 16.12%
``u_fec.u_table.entry_valid``      16  E   100.00%   0.085     0.085          0.022  100.00 to 100.00%
``u_descrambler.state``            58       16.00%   0.493     0.079          0.013    15.99 to 16.00%
``u_start_tracker.is_start``       16  E    99.93%   0.076     0.076          0.021    99.93 to 99.93%
``u_fec.u_table.entry_top[2]``     12  E   100.00%   0.061     0.061          0.015  100.00 to 100.00%
``u_fec.u_table.entry_top[9]``     12  E   100.00%   0.060     0.060          0.018  100.00 to 100.00%
``u_fec.u_table.entry_top[0]``     12  E   100.00%   0.060     0.060          0.015  100.00 to 100.00%
``u_fec.u_table.entry_top[6]``     12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
``u_fec.u_table.entry_top[15]``    12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
``u_fec.u_table.entry_top[7]``     12  E   100.00%   0.060     0.060          0.015  100.00 to 100.00%
``u_fec.u_table.entry_top[13]``    12  E   100.00%   0.060     0.060          0.015  100.00 to 100.00%
``u_fec.u_table.entry_top[5]``     12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
``u_fec.u_table.entry_top[1]``     12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
``u_fec.u_table.entry_top[14]``    12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
``u_fec.u_table.entry_top[8]``     12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
``u_fec.u_table.entry_top[10]``    12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
``u_fec.u_table.entry_top[4]``     12  E   100.00%   0.060     0.060          0.016  100.00 to 100.00%
===============================  ====  ==  =======  ======  ========  =============  =================

Top, the 20 largest by gateable power (mW):

==============================  ====  ==  =====  =======  ======  ========  =============
Group                           Bits  En  Clock  Held     Seq mW  Gateable  Leaves x held
==============================  ====  ==  =====  =======  ======  ========  =============
``u_xbar.dac_data``              512      core    35.07%   4.468     1.567          0.338
``u_xbar.active``                160  E   core    99.99%   1.032     1.032          0.339
``u_xbar.shadow``                160  E   core    99.93%   1.031     1.030          0.325
``u_station1.out_data``          128      core    35.06%   1.362     0.478          0.077
``u_station2.out_data``          128      core    35.06%   1.306     0.458          0.080
``u_station0.out_data``          128      core    35.06%   1.221     0.428          0.077
``u_station3.out_data``          128      core    35.06%   1.210     0.424          0.076
``u_regs.uncorrectable_count``    64  E   core   100.00%   0.413     0.413          0.110
``u_regs.corrected_count``        64  E   core   100.00%   0.413     0.413          0.111
``u_reg_port.rd_hold``            32  E   core    99.47%   0.182     0.181          0.055
``u_release.phase``               28  E   core    99.95%   0.161     0.161          0.052
``u_regs.lane_events``            16      core   100.00%   0.103     0.103          0.028
``u_regs.emb_len_lane``           12  E   core    99.96%   0.075     0.075          0.023
``u_reg_port.reg_rdata``          32  E   reg     95.43%   0.069     0.066          0.024
``u_reg_port.hold_wdata``         28  E   reg     98.80%   0.059     0.058          0.023
``u_regs.ref_phase``               7  E   core    99.96%   0.044     0.044          0.013
``u_regs.offset``                  7  E   core    99.95%   0.040     0.040          0.013
``u_release.valid_pipe``           6      core    99.92%   0.030     0.030          0.011
``u_regs.polarity``                4  E   core    99.97%   0.028     0.028          0.008
``u_regs.sd_reset``                4  E   core    99.97%   0.028     0.028          0.007
==============================  ====  ==  =====  =======  ======  ========  =============

The FEC table, its mask and the header history hold on every edge because
the workload carries no bit error, which is also the normal state of a clean
link. The descrambler holds on the 16% of edges on which the lane is not
armed, and the data path of the top (stations and converter register) on
the 35% without a valid word.

SRAM accesses against the sign-off
----------------------------------

The SRAM Liberty charges 33.45 pJ on a rising ``A_CLK`` with ``A_MEN`` and
``A_WEN`` high (a write) and 26.01 pJ on a rising ``B_CLK`` with ``B_MEN``
and ``B_REN`` high (a read). We evaluated those conditions on every edge of
the dump, at the pins' values before the edge.

.. list-table:: ``u_lane0``, each of the four SRAMs
   :header-rows: 1

   * - Figure
     - Counted on the RTL
     - As the sign-off reads it
   * - Clock edges
     - 5,799
     - 1.162e8 rising edges per second
   * - Writes
     - 5,387 edges (92.90%)
     - P = 0.7195 x 0.7195 = 0.5177
   * - Reads
     - 5,799 edges (100%)
     - P = 1
   * - Write port (mW)
     - 3.609
     - 2.023
   * - Read port (mW)
     - 3.021
     - 3.021
   * - SRAM (mW)
     - 6.630
     - 5.044 at the clock pins, 5.213 to 5.216 in all

For the four SRAMs of the lane the sign-off gives 20.858 mW, of which
20.176 mW at the clock pins, and the counted accesses give 26.521 mW
(lanes 1 to 3: 26.856, 26.719 and 26.687 mW). The whole difference is on
the write port. ``A_MEN`` and ``A_WEN`` are one net (``wr_valid``) with a
duty of 0.7195 over the run. OpenSTA takes the pins of a ``when`` condition
as independent, so it charges a write on 0.7195 x 0.7195 = 51.8% of the
clock edges. Its duty is also taken over the whole run, while the gated
clock runs for only 77.44% of it, and on the edges that do occur a write is
enabled on 92.90%. The read port is enabled on every edge, so there both
readings agree. The sign-off's SRAM figure is therefore 6.345 mW per lane
below the Liberty energy of the accesses that took place. With the counted
clock-pin energy in place of the sign-off's, the lane would be 48.214 mW
and the top 235.183 mW. These two figures are estimates, because they rest
on the SRAM's typical Liberty alone.

Bounds
------

.. list-table:: What each technique can give at most (mW, on the sign-off's figure)
   :header-rows: 1

   * - Technique
     - Lane
     - Top (own cells)
   * - Power now, target, to find
     - 41.869, 38.0, 3.869
     - 42.327. With every lane at 38.0 the top is 194.327, so 4.327.
   * - Clock gating of every held group, with its clock leaves
     - 5.158 (4.108 + 1.050)
     - 9.456 (7.514 + 1.942)
   * - The same, groups built with an enable only
     - 3.303
     - 4.800
   * - The same, the 20 largest groups
     - 2.942
     - 8.847
   * - SRAM read enable only while ``rel_run`` or ``running``
     - 6.945 as the sign-off reads it, 1.942 counted
     -
   * - Crossbar broadcast of the station bits
     -
     - 19.151

The clock-gating bounds assume that a held register's whole power goes with
its clock and that the gates cost nothing, so they are upper bounds.

The read port is enabled on every edge now. ``rel_run`` or ``running`` is
high for 65.00% of the run and on 83.93% of the lane's clock edges, so a
read enable taken from them removes 16% of the reads, 1.942 mW per lane on
the counted accesses. The sign-off would read the same change as a duty of
0.65 on both ``B_MEN`` and ``B_REN``, square it, and show 6.945 mW per lane,
which alone would put the lane at 34.924 mW and the top at 182.021 mW. The
5.003 mW per lane between the two comes from the way the sign-off reads the
duties, not from energy saved.

Plan
----

- Lane: add the read enable while armed. It saves 1.942 mW per lane on the
  counted accesses (7.768 mW for the block) and is a small change where
  ``jrx_lane`` ties the SRAMs' ``rd_en`` high.
- Lane: gate the groups that synthesis already built with an enable, in the
  order of the table (the FEC table entries and valid bits, the header
  history, the start tracker, the decoder's result registers), up to
  3.303 mW. Gate the descrambler with the same armed flag as the read
  enable (0.458 mW plus 0.069 mW of leaves at most). The mask (0.823 mW
  with its leaves) needs an enable of its own and follows only if the
  others fall short. If the sign-off credited the read enable with its
  counted 1.942 mW alone, the lane would still need 1.927 mW from gating,
  inside these bounds.
- Top: with every lane at its target the top must find 4.327 mW of its own.
  The groups with an enable give at most 4.800 mW, of which the crossbar
  selects ``active`` and ``shadow`` 2.726 mW and the FEC counters 1.047 mW
  with their leaves. Gating the stations and the converter register on a
  valid word adds at most 4.003 mW. The margin of the first set alone is
  thin, so we gate both.
- Crossbar: the broadcast is the largest item at the top (19.151 mW), but
  a change to it changes the architecture and the floorplan and must be
  reviewed. Gating and the read enable reach both targets without it, so
  the crossbar stays as it is.
- Every later power run should give the counted SRAM figure beside the
  sign-off's, because the read enable will widen the gap between them.

Not checked
-----------

- The activity comes from a run without cell delays, so glitch power is in
  neither the sign-off's figure nor ours.
- No bound was tried in the RTL. A gated design adds gate cells and changes
  the clock tree, and only its own sign-off will give its figure.
- The hold shares rest on this one workload, which has no bit error and no
  register traffic beyond its status reads.
- The top's lane output wires are counted in the lane at the 20 fF budget
  load, not at their routed load (at most 17.0 fF).
