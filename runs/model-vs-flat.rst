model-vs-flat-1: the partition's views and the top's hand-off SDC against flat
===============================================================================

A chip team times the block with the partition's timing view in the four
lane positions and the top's hand-off SDC. ``make model-vs-flat`` checks that
this is never kinder than flat timing of both routed levels, path by path,
for every path between the top and a partition. We ran it on the release 1.0
build (commit a7ae919, lane 887.04 x 929.88 um), through the do- targets on
the built files::

    make do-handoff-sdc do-handoff-sdc-check do-model-vs-flat do-model-vs-flat-selftest

Before, the model session read the project's SDC with the slow view, at the
slow corner only. It failed on the SerDes and scan port paths by about 0.1 ns
and on register paths by up to 0.010 ns::

    FAIL u_lane2 sd input hold, port paths: the model is kinder than flat on 133 of 133 paths, by up to +0.106 ns (sd_ready lane2_sd_ready)
    FAIL u_lane1 sd output setup, port paths: the model is kinder than flat on 2 of 2 paths, by up to +0.097 ns (sd_polarity lane1_sd_polarity)
    FAIL u_lane1 rel input hold, register paths: the model is kinder than flat on 1 of 1 paths, by up to +0.010 ns (rel_run u_release.rel_run[1]$_DFF_PP0_/Q)

Causes
------

The port budgets counted from different registers on the two sides.

- The project's SDC counts every port budget from the register nearest the
  mean clock arrival. With the partitions as models, the mean is that of
  the top's own flops (``u_regs.corrected_count[53]``, 1.7052 / 1.9178 ns
  early / late at slow). Flat, the partitions' flops join it, four times as
  many, and the register is ``u_lane2/u_header_lock.history[62]``
  (1.6581 / 1.8982 ns). The hand-off SDC of the top was written on the top
  with the partition's views, so it had the model's reference too.
- The flat session read the project's SDC before the SPEF. The helper picks
  its register while the SDC is read, so it picked the one nearest the mean
  without wires (0.985 ns), ``u_lane0/sd_data_q[50]``, which lies 0.051 ns
  before the extracted mean of 1.778 ns at slow. At fast the same order
  moved the reference by 0.007 ns.

The remaining 0.010 ns is in the partition's boundary nets. We traced the
hold path from ``u_release.rel_run[0]`` into ``u_lane0`` with
``report_checks -format full_clock_expanded`` on both sides and in the
partition alone.

- The top's ``rebuffer3710`` (``sg13g2_buf_1``) drives the model's pin as a
  lumped 0.148 pF, and takes 0.7947 ns. Flat, it drives the partition's wire
  to ``u_lane0/input572`` as a distributed load and takes 0.7850 ns, and the
  wire adds 0.0294 ns against the model's 0.0102 ns to the pin.
- The view times the partition's wire from an ideal ramp at the pin, which
  adds 0.0135 ns and turns a 0.760 ns edge into 0.789 ns at ``input572``.
  Flat, that edge is 0.763 ns.
- The data thus reaches the hold delay cell ``input572``
  (``sg13g2_dlygate4sd2_1``) 4 ps later in the model, with a slower edge, and
  the cell takes 0.5856 ns against 0.5802 ns. In all the model's data comes
  9 ps later, which is kinder for hold.

The clock pin carries no such error. The top delivers ``core_clk`` to the
four instances with a transition of 0.053 to 0.099 ns at slow and 0.022 to
0.041 ns at fast, and the view's arcs are tables over that transition, so
the model looks up each instance's own slew at its own arrival. Written with
0.053 or 0.099 ns set on ``core_clk``, and with the SPEF read before the
SDC, the slow view came out the same to the byte. The clock paths of the
traced paths agree within 0.1 ps on both sides, with the same common-path
credit (0.0389 ns), so derates and the credit add nothing.

Fixes
-----

- The top's hand-off SDC is written flat (``flow/handoff_sdc.tcl``), with the
  partition's routed netlist and SPEF in the four instances, so its numbers
  count from the flat design's reference. ``handoff-sdc-check`` compares the
  top flat as well, and passes at every mode and corner with a largest
  difference under 0.1 ps. The SDC written the old way, compared flat at
  func slow, fails as it must: 4,442 slacks differ, by up to 0.197 ns
  (``dac_data[11]`` setup).
- The model session reads what a chip team receives, the partition's view
  and the top's hand-off SDC of the mode and corner. It runs in both modes at
  slow (maximum RC) and fast (minimum RC).
- Both sessions read the SPEF before the SDC.
- The view is unchanged.

Results
-------

Worst model slack minus flat slack in ns, over the four instances and both
modes, with the number of kinder paths. The before column at fast comes from
the old script run on the same files, since the old target ran at slow only.

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - ``sd_`` inputs, setup / hold
     - -0.070 / +0.106 (1,064)
     - +0.001 (14) / +0.009 (130)
     - +0.022 (1,064) / +0.004 (14)
     - +0.001 (55) / +0.006 (162)
   * - ``sd_`` outputs, setup / hold
     - +0.097 (14) / -0.070
     - +0.000 / +0.000
     - -0.001 / +0.022 (12)
     - +0.001 (6) / +0.000
   * - ``scan_in``, setup / hold
     - -0.069 / +0.098 (32)
     - +0.000 / +0.000
     - +0.022 (32) / -0.001
     - +0.001 (2) / +0.001 (4)
   * - ``scan_out`` (shift), setup / hold
     - +0.099 (13) / -0.069
     - +0.001 (3) / +0.001 (2)
     - -0.001 / +0.022 (12)
     - +0.001 (7) / +0.001 (1)
   * - ``rel_run``, setup / hold
     - -0.007 / +0.010 (8)
     - -0.007 / +0.010 (8)
     - -0.004 / +0.008 (8)
     - -0.004 / +0.008 (8)
   * - ``cfg_``, setup / hold
     - +0.000 / +0.003 (29)
     - +0.000 / +0.003 (29)
     - +0.000 / +0.002 (19)
     - +0.000 / +0.002 (19)
   * - ``rst_n``, setup / hold
     - -0.002 / +0.000
     - -0.002 / +0.000
     - -0.001 / +0.000
     - -0.001 / +0.000
   * - ``out_data``, setup / hold
     - +0.002 (560) / +0.001 (26)
     - +0.002 (560) / +0.001 (26)
     - +0.001 (281) / +0.000
     - +0.001 (281) / +0.000
   * - ``sts_``, setup / hold
     - +0.004 (51) / +0.003 (90)
     - +0.004 (51) / +0.003 (90)
     - +0.002 (66) / +0.001 (30)
     - +0.002 (66) / +0.001 (30)

Each session still fails, on rows of a few picoseconds::

    model flat func slow: FAIL, 31 faults
    model flat func fast: FAIL, 33 faults
    model flat shift slow: FAIL, 35 faults
    model flat shift fast: FAIL, 37 faults

against 36, 34, 40 and 37 before. The largest are the hold of ``rel_run``
and ``sd_ready``, whose first cell in the partition is a hold delay cell::

    FAIL u_lane1 rel input hold, register paths: the model is kinder than flat on 1 of 1 paths, by up to +0.010 ns (rel_run u_release.rel_run[1]$_DFF_PP0_/Q)
    FAIL u_lane0 sd input hold, port paths: the model is kinder than flat on 13 of 133 paths, by up to +0.009 ns (sd_ready lane0_sd_ready)
    FAIL u_lane2 sts output setup, register paths: the model is kinder than flat on 6 of 23 paths, by up to +0.004 ns (sts_corrected u_regs.corrected_q[2]$_DFF_PP0_/D)

A Liberty view cannot carry the partition's boundary wires, so we leave the
check failing on them. The integration notes (Timing model) give the margin
that a chip team must add for each group of pins and corner. The selftest
passes: the fast view given as the slow one is kinder on ``out_data`` setup
by up to 1.877 ns, and the slow view given as the fast one on ``out_data``
hold by up to 1.533 ns.

Only the model times the partition's ``scan_out`` pins in func and ``rst_n``
in shift, 4 and 1 paths per instance, which flat holds constant through
``test_mode``. They are listed and not failed.

Not checked
-----------

- The typical corner. Its hand-off SDC is written and checked flat, but not
  compared with the view.
- ``scripts/flat_timing.tcl`` and ``scripts/instance_budgets.tcl`` still read
  the project's SDC before the SPEF, so flat timing and the budgets per
  instance count the top's port budgets from ``u_lane0/sd_data_q[50]``, 0.051
  ns before the extracted mean at slow. On ``lane0_sd_ready`` that gives a
  hold slack of 0.857 ns against 0.905 ns and a setup slack of 0.757 ns
  against 0.705 ns. ``make handoff-flat`` reads the hand-off SDC, which has
  the extracted reference, and still passes in both modes at both corners
  (hold WNS +0.211 ns at slow, +0.053 ns at fast).
- The block's own view (``jrx_top_*.lib``) against flat.
- The figures hold for this layout. A new extraction or any change of either
  level needs a new run.
