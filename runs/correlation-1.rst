correlation-1: why the flow and flat timing read worse than sign-off, and the fixes
====================================================================================

On release 1.2 the flow's timing and flat timing read up to 0.20 ns worse than
sign-off on the lane's correction-table paths, 69 to 73 ps on its scan-data
paths, 45 to 47 ps on the top's ``u_laneN/sd_data[*]`` pins and up to 0.19 ns
on the top's ``rel_run`` and SerDes output paths. We traced one path of each
class, and the worst hold endpoint of each level, on the routed 1.2 layout
(DEF checksums a2ce7bee for the lane and 83dd8a71 for the top, unchanged
since), and found three causes. None of them touches a stage that writes the
layout.

Sessions
--------

``scripts/trace_paths.tcl`` times the chosen endpoints with the clock paths
expanded, reading the SPEF before and after the SDC as sign-off does. We
started from sign-off's own session as its scripts in
``build/signoff/NAME/timing/func/CORNER/sta.tcl`` show it (OpenROAD, one
corner, the Liberty it names, its own extraction, on-chip variation with
common-path credit, recovery, removal and gating checks on) and changed one
setting at a time until we reached the flow's session of 1.2 (the router's
timer, both corners in one session, its own extraction). Each step changes
only the named setting, so its difference is that setting's term. Sessions A
to E use the 1.2 SDC, F and G the SDC of this release.

.. list-table::
   :header-rows: 1

   * - Session
     - Timer
     - Standard-cell Liberty
     - Parasitics
     - Corners
   * - A, sign-off of 1.2
     - OpenROAD
     - flow platform's copy, revision 0.1.3
     - sign-off's (OpenRCX)
     - one
   * - B
     - OpenROAD
     - kit's own, revision 0.1.4
     - sign-off's
     - one
   * - C
     - the router's timer
     - kit's own
     - sign-off's
     - one
   * - D
     - the router's timer
     - kit's own
     - the router's extraction
     - one
   * - E, flow of 1.2
     - the router's timer
     - kit's own
     - the router's extraction
     - both
   * - F, sign-off of 1.3
     - OpenROAD
     - kit's own
     - OpenRCX, the project's final SPEF
     - one
   * - G, flow of 1.3
     - the router's timer
     - kit's own
     - OpenRCX, the project's final SPEF
     - one

Slack in ns in func mode, setup at slow with maximum RC and hold at fast with
minimum RC, and each step's term in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - A
     - Library (A to B)
     - Timer (B to C)
     - Extraction (C to D)
     - Corners (D to E)
     - E
     - Rest against E
     - F
     - G
   * - lane ``u_fec.u_table.entry_top[1][10]/D`` setup
     - +0.3706
     - -193.4
     - -3.1
     - -6.2
     - 0.0
     - +0.1679
     - 0.1 (flow +0.1678)
     - +0.1772
     - +0.1741
   * - lane ``u_descrambler.out_data[8]/SCD`` setup
     - +0.2228
     - -66.9
     - +1.5
     - -5.1
     - +1.2
     - +0.1535
     - 0.0 (flow +0.1535)
     - +0.2563
     - +0.2561
   * - lane ``u_sram3.u_macro/A_DIN[11]`` hold, worst of the lane
     - +0.0857
     - -14.9
     - +0.3
     - +5.0
     - 0.0
     - +0.0761
     - 0.0 (flow +0.0761)
     - +0.0708
     - +0.0711
   * - lane ``u_read_control.read_address[3]/D`` hold (from ``rel_run``)
     - +0.0989
     - -41.4
     - -1.0
     - -0.2
     - +1.1
     - +0.0574
     - 0.1 (flow +0.0575)
     - +0.1070
     - +0.1070
   * - top ``u_lane2/sd_data[48]`` setup
     - +0.5695
     - -24.5
     - -0.3
     - -21.1
     - -1.1
     - +0.5225
     - 0.3 (flow +0.522)
     - +0.6654
     - +0.6653
   * - top ``lane1_sd_reset`` setup
     - +1.0573
     - +7.1
     - -189.7
     - +14.5
     - +0.7
     - +0.8899
     - 0.1 (flow +0.890)
     - +0.9430
     - +0.9430
   * - top ``u_release.rel_run[3]/D`` setup
     - +1.0325
     - -112.5
     - -0.6
     - -13.2
     - 0.0
     - +0.9062
     - 0.0 (flow +0.906)
     - +0.9200
     - +0.9194
   * - top ``u_reg_reset.stage1/SCD`` hold, worst of the top
     - +0.0872
     - -9.9
     - 0.0
     - +0.5
     - 0.0
     - +0.0778
     - 0.0 (flow +0.078)
     - +0.0889
     - +0.0890
   * - top ``dac_data[18]`` hold
     - +0.2061
     - -2.2
     - -62.8
     - -0.1
     - +0.4
     - +0.1414
     - 0.0 (flow +0.141)
     - +0.1460
     - +0.1461

The terms add up to the difference that the 1.2 records give, within 0.3 ps,
and the flow's own 1.2 reports agree with session E to the picosecond. We ran
the sessions by hand on the files of the 1.2 build, with the settings of the
table above; the lines below are from their reports, which were not kept.

Causes
------

**Standard-cell Liberty.** Sign-off takes the flow platform's copy of the
kit's Liberty, revision 0.1.3 of 13 June 2025, while synthesis, the flow and
flat timing read the kit's own files in ``libs.ref``, revision 0.1.4 of 4
November 2025. The two differ in about 1,800 rows of delay and constraint
tables and in 394 input capacitance ranges. On the lane's correction-table
path, where ``inv_1`` and ``nand2`` cells drive 0.1 pF or more with slews near
0.9 ns, each such cell takes 9 to 18 ps longer in the new revision (A against
B)::

    A  0.1360  0.8479  0.6964  2.5391 ^ rebuffer1573/Y (sg13g2_inv_1)
    B  0.1376  0.8578  0.7053  2.5865 ^ rebuffer1573/Y (sg13g2_inv_1)
    A  0.0972  0.9073  0.8568  6.6478 v _11847_/Y (sg13g2_nand2_1)
    B  0.0985  0.9190  0.8747  6.7838 v _11847_/Y (sg13g2_nand2_1)

and the data arrives 0.1746 ns later, with the clock tree and setup time
making up the rest of the 0.1934 ns. The kit's own files are the
characterization that the installed kit (ihp-sg13g2 0.3.0) ships, so the
project's side is right. Sign-off's corners take a Liberty of the project's
choosing (``lib`` under ``[[corner]]``), and all three configurations now name
the kit's own files.

**Reference pin of the port budgets.** The SDC counted every budget from the
register nearest the mean clock arrival through ``-reference_pin``. The two
timers take that register's arrival differently. OpenROAD, in sign-off, uses
the reference register's late arrival for a setup capture and its early
arrival for a hold capture, with no common-path credit. The router's timer
uses the early arrival for a setup capture and the late one for hold, less the
credit for the tree that the path shares with the reference register. On
``lane1_sd_reset``, with the reference register forced to the same
``u_regs.lane_events[14]`` in both (it moved the router's slack by 0.1 ps)::

    OpenROAD  9.7649 ^ u_regs.lane_events[14]$_DFF_PP0_/CLK   (late, 2.2649 ns after the edge)
              0.0000  clock reconvergence pessimism
    router    9.5150 ^ u_regs.lane_events[14]$_DFF_PP0_/CLK   (early, 2.0150 ns)
              0.0603  clock reconvergence pessimism

The specification's Timing budgets section counts a budget from the mean clock
arrival at the level's registers, midway between early and late. That
register's mean is 2.1400 ns, so sign-off was 0.125 ns kind and the router's
timer 0.065 ns harsh on this path, and neither timed the budget as written.
The fix is in the SDC: a session of one corner, which names it in
``SIGNOFF_CORNER``, takes the mean as a number (``mean_clock_arrival``) and
adds it to each input budget or takes it off each output budget. Sign-off,
flat timing, the budgets per instance, model-vs-flat and the hand-off SDC all
run one corner a session. With the number, OpenROAD and the router's timer
agree on ``lane1_sd_reset`` (F and G, +0.9430). On ``dac_data[18]`` hold the
two timers also chose different reference registers (``u_xbar.dac_data[392]``
early at 0.8521 ns in OpenROAD, ``u_regs.ref_phase[6]`` late at 0.9682 ns less
0.0533 ns of credit in the router's timer), and with the number they agree
within 0.1 ps. The flow's stages load both corners, whose means lie 0.7 ns
(lane) and 1.2 ns (top) apart, so they keep the reference pin, and the layout
does not change.

**Extraction engine.** The flow's final SPEF came from the router's own
extraction, with rules scaled for each corner. From the same DEF and the same
nominal rules, the router's own extraction gives 1.55% more capacitance in all
than OpenRCX, 8% more on the median net under 10 fF, 0.2 to 2% less on nets
over 100 fF, and 0.4% less resistance on the median net. OpenRCX reproduces
sign-off's SPEF exactly (ratio 1.0000 on every one of the 12,516 lane nets).
The rules file is written for OpenRCX, for which the kit ships it (under
``libs.tech/librelane/openrcx``), so we take OpenRCX as right. The final
extraction now runs in OpenRCX on the routed DEF with the kit's nominal rules
and scales the capacitance of the whole SPEF by 1.12 and 0.88, as sign-off
does (``flow/extract_corners.tcl``). The flow's stages before it, and the
lane's layout views that the top is laid out against, keep the router's
extraction (``flow/extract_layout.tcl``).

**Timer.** The rest between OpenROAD and the router's timer on the same inputs
is 3.1 ps at most on these paths (B to C). We did not trace it further, since
it is under 5 ps.

Candidates ruled out
--------------------

- Both corners in one session (D to E): at most 1.2 ps on these paths.
- The choice of the reference register: forcing the router onto sign-off's
  register moved ``lane1_sd_reset`` by 0.1 ps.
- Derates, uncertainty and case analysis: the ``effective.sdc`` that sign-off
  writes holds the same 0.95 and 1.05 derates on cells and nets, 0.25 and 0.05
  ns of uncertainty and the same case analysis as the project's session.
- Common-path credit and clock propagation: both sessions propagate every
  clock and give the credit. The credit differs only at the reference pin,
  which is the second cause.
- SRAM Liberty and cut resistance: both read the kit's SRAM files and set Cont
  22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm.
- Order of SPEF and SDC: both read the SPEF before and after the SDC.

Agreement
---------

``make correlation`` times each level of the release with the flow's final
timing setup, one session a mode and corner (``flow/final_timing.tcl``), and
compares it and flat timing with the level's last whole sign-off on the 100
worst setup and 100 worst hold endpoints by sign-off that the source also
times, in func and shift at slow and fast. A difference over 20 ps fails
unless ``scripts/correlation_causes.txt`` lists its cause. On the build of
this release (runs/signoff-4.rst), with sign-off's reports of that run:

.. list-table::
   :header-rows: 1

   * - Level
     - Flow against sign-off, largest (ps)
     - Flat against sign-off, largest without a listed cause (ps)
     - Listed
   * - ``jrx_lane``
     - 3
     - 3
     - paths from the lane's input ports, which flat times from the top's
       registers instead of the port budget
   * - ``jrx_top`` (the 1.2 layout)
     - 14
     - 14
     - none

The lane's port-budget paths are no difference of timing: the lane's sign-off
times its contract, and flat times the chip, whose arrivals at the lane's pins
``make instance-budgets`` holds to that contract. The top's flat figures count
from the mean of all the flat design's flops, the partitions' included: 2.1360
ns against 2.140 ns for the top's own flops at slow, and 0.9183 against 0.910
ns at fast.

The same comparison on the files of the 1.2 scripts (sign-off reports of the
1.2 configuration, the flow's timing and flat timing with the 1.2 SDC and the
router's extraction) fails, as it must::

    correlation jrx_lane: FAIL, 1084 differences over 20 ps without a cause (largest without a listed cause 0.246 ns)
    correlation jrx_top: FAIL, 938 differences over 20 ps without a cause (largest without a listed cause 0.231 ns)

The flow's stages keep two corners in a session and the reference pin, so
their repair still counts port budgets from a register's early or late
arrival. On the 1.2 top's final report of the flow, against sign-off of this
release, that reads 111 to 127 ps harsher on the 100 worst setup endpoints
(all ``sd_data`` and ``sd_ready`` pins of the partitions) and 59 ps harsher to
3 ps kinder on the 100 worst hold endpoints. We keep this as the flow's repair
margin on port paths; changing it would change the layout.

Not checked
-----------

- The typical corner, and the 1.1 top, which shares the 1.2 top's layout
  outside the change.
- Fast-corner setup and slow-corner hold were compared by ``make
  correlation`` but not traced path by path.
- Which Liberty revision matches silicon is not measured here. The kit's
  newer files are taken as its current characterization.
