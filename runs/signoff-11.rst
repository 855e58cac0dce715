signoff-11: one make signoff from a clean checkout of e071adb (release 3.1)
===========================================================================

Release 3.1 mends two faults of the RTL that both tops share, and lays both
tops out again from the mended RTL. The lane's RTL is unchanged.

- ``jrx_xbar`` counted the output's words against the live ``LINK.EMB_LEN``.
  After a write of E stops the output, its last five words are still on their
  way, and a count already above the new 16E - 1 ran on to the 7-bit wrap
  while a larger E moved the wrap later. A commit pending at that moment was
  then copied after the last valid word instead of at the first word of the
  output's extended multiblock, for every E below 8. The count now takes a
  copy of E that loads only while no word enters the stations.
- ``jrx_reg_port`` took ``core_rst_n`` into a ``jrx_reset_sync`` on
  ``reg_clk`` whose output ``core_ready`` fell asynchronously and fed the D
  inputs of ``reg_ack``, all 32 ``reg_rdata`` flops and ``req_level``
  directly. A fall inside the setup and hold window of an edge could leave
  those 34 flops deciding differently, and a fall reaching the register
  side 0.6 ns after the port let ``reg_ack`` rise during the reset for a
  write that the reset then undid. ``core_ready`` now comes from a
  ``jrx_sync_2ff``, and *Zarasai-JRX interface* (Resets) states the window
  this leaves: an acknowledge at one of the first three ``reg_clk`` edges
  after ``core_rst_n`` falls can belong to a transfer performed before the
  reset.

Tests that fail before the mends and pass after them:

.. list-table::
   :header-rows: 1

   * - Test
     - Before (86ebc12's unit)
     - After (e071adb)
   * - ``remap``, ten writes of E with a commit pending, both products
     - 8 of 10 writes fail, ``edge 7055: the committed map is not in use at
       the first boundary after the write``
     - passes
   * - ``make reg-port-bench``, ten runs, delays 0 to 6.5 ns
     - every run fails, ``core_ready changed at ... between reg_clk edges``
     - every run passes; per run 144 acknowledged before the fall, 48 in the
       window, 72 after the reset
   * - ``reset_cut``, window of three edges
     - passes (zero-delay simulation)
     - passes; 24 acknowledges in the window at 6.667 ns

The run
-------

``make signoff`` ran on a fresh clone of commit e071adb beside the locked
limits, with an empty ``build/``, and ended after 3,300 s (55.0 minutes)
with exit status 0. It built the lane, the full link and the derivative, signed off all
three with the testbench at 6.667 ns, and ran the project's checks of both
products, flat timing at 6.667 and 7.5 ns, the benches at 7.5 ns and across
the register clock, the aim self-test, the register port's own bench and
its self-test, the partition's views against flat, the correlations,
``make formal-power`` and the derivative's power at both grades. Every part
passed. The report lines are in runs/signoff/, the figures in
runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS jrx_top_l2: 31 passed; not applicable: frozen, rebuilt, record
    aimed-phases: every case aimed at every period, 264 runs passed          (full link)
    aimed-phases: every case aimed at every period, 264 runs passed          (derivative)
    reg-port-bench: 10 runs passed
    reg-port-bench-selftest: 10 runs failed on the sampling check, as they must
    l2-bench-133: 34.133 Gb/s at 7.5 ns against the limit of 34.13
    formal-power: 4 proofs passed and 4 self-tests failed as they must

The routed DEFs of the run equal those of the development build::

    5415ab07...  build/jrx_lane/final/jrx_lane.def     (release 2.2's)
    70882c41...  build/jrx_top/final/jrx_top.def
    9513c6bf...  build/jrx_top_l2/final/jrx_top_l2.def

``make formal-power`` proves the crossbar of the working RTL against 2.1's
with the word-count mend applied to 2.1's copy first
(``formal/gold_xbar_output_emb_len.patch``), so that the proof still
compares the clock gates alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane
     - jrx_top
     - jrx_top_l2
   * - Setup slack, slow, max RC, func / shift (ns)
     - +0.012 / +17.979
     - +0.077 / +2.030
     - +0.172 / +2.267
   * - Hold slack, fast, min RC (ns)
     - +0.049
     - +0.089
     - +0.103
   * - Port registers from the mean (ps)
     - 423
     - 42
     - 72
   * - Static IR drop
     - 0.24%
     - 0.88%
     - 0.88%
   * - Power at the workload, 6.667 ns (mW)
     - 37.546
     - 189.84
     - 88.63
   * - Synthesized / placed cells
     - 8,343 / 10,906
     - 21,600 / 29,692
     - 6,825 / 10,389
   * - Standard-cell area (um2)
     - 204,866
     - 409,869
     - 155,211
   * - Throughput, release latency, spread
     - 76.796 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
     - 38.398 Gb/s, 6, 0
   * - Lines, branches
     - 434 of 434, 170 of 170
     - 722 of 722, 287 of 288
     - 724 of 724, 288 of 289
   * - Mutants, default draw
     - 30/30, 18/20
     - 28/30, 19/20
     - 29/30, 18/20
   * - Faults that the bench must fail
     - none listed
     - 5 of 5
     - 8 of 8

The full link's worst setup is the SerDes input ``lane1_sd_data[10]`` into
lane 1 (+0.077 ns against 2.2's +0.038 ns): the partitions' clock pins came
out between -61 and +27 ps of the top's mean at the slow corner, against
-105 to +27 ps in 2.2. The derivative's is ``lane0_sd_data[10]``
(+0.172 ns against 3.0's +0.242 ns), with lane 0's flops 8 ps after the
top's mean against 92 ps in 3.0. The flow's final report of the full link
gave -0.075 ns on these inputs, because its own mode counts the input delay
from the register nearest the mean at both corners and takes that
register's late arrival (runs/correlation-1.rst). Timed with the mean as a
number, as the correlation check times the flow's database, the same
endpoint comes to +0.076 ns, 1 ps from sign-off.

The project's checks gave:

- Flat timing at 6.667 ns: setup +0.074 ns and hold +0.049 ns on both
  products, set inside the lanes; at 7.5 ns +0.907 ns and +0.049 ns; both
  modes, both corners.
- Budgets in all four instances of the full link, smallest margin
  +0.124 ns, lane output loads at most 16.02 fF; in both of the derivative,
  +0.055 ns and 14.93 fF; the self-tests failing as they must.
- Views against flat never kinder and at most 0.006 ns more pessimistic on
  both products.
- Partition clocks -61 to +27 ps (full link) and +8 to +78 ps (derivative)
  from the top's mean, limit 133 ps; channels of 39.84 um.
- Scan shift through 20 chains of the top and 4 of the partition, and
  through the derivative's 11 chains in 612 shift cycles; the four-state
  checks passing.
- Correlation within 3 ps at the lane, 19 ps at the full link and 17 ps at
  the derivative without a listed cause.
- ``bench-133`` at 68.267 Gb/s and ``l2-bench-133`` at 34.133 Gb/s, latency
  6, spread 0.

The crossing check lists ``core_rst_n`` into ``u_reg_port.u_core_ready`` as
a synchronizer of its own, and the reset entry covers only the two reset
synchronizers. Before the mend the reset entry also covered ``reg_ack``,
``reg_rdata`` and ``req_level``, which the asynchronous ``core_ready`` fed.

Mutants
-------

With the register port's synchronizer changed, the full link's default
draw holds a lost reset of ``u_core_reset.stage2``. With no mutant on, the
mutants model then failed ``window_e8`` (``dac_valid is not low during core
reset``) while the RTL passes it, as the derivative's model failed
``reset_cut`` in 3.0. Both tops now keep ``jrx_reset_sync`` out of their
mutants, and both benches fail the planted lost reset of that stage
(``reset_sync_stage2_not_reset.patch``). A first run of the derivative
without its ``[[mutants.keep]]`` failed the same way, so the ``tool:`` row
stays.

.. list-table:: Mutant draws (``make mutant-draws``, ``make l2-mutant-draws`` on e071adb)
   :header-rows: 1

   * - Draw
     - jrx_lane
     - jrx_top
     - jrx_top_l2
   * - default
     - 30/30, 18/20
     - 28/30, 19/20
     - 29/30, 18/20
   * - 2
     - 28/30, 19/20
     - 29/30, 19/20
     - 28/30, 19/20
   * - 3
     - 25/30, 17/20 (under the bar of 26)
     - 25/30, 19/20 (under the bar)
     - 28/30, 19/20

Survivors and hand-off
----------------------

``scripts/survivor_phases.sh`` (the script of ``make survivor-phases`` and
``make l2-survivor-phases``) ran every survivor of the default draws and of
draws 2 and 3 of the same commit through the twelve runs at both periods and
eleven ``reg_clk`` clockings. Of the full link's 24 survivors it catches one,
top draw 3's 31 (bit 5 of the decoder's ``pattern_found | rotated[8:0]``
stuck at 1 in lane 3), in 12 runs, first in ``fec`` at 7.5 ns with
``reg_clk`` nominal. The sign-off's mutants check runs the bench at
6.667 ns only, so draw 3 still counts it as a survivor. None of the
derivative's 9 survivors is caught.

On the release build, ``make handoff`` and ``make handoff-flat`` passed at
both grades (``SPEED_GRADE=133`` for the second of each), in about
13 minutes in all. The hand-off SDC of every level times every mode and
corner as the project's SDC does (largest difference 0.0000 ns), and flat
timing from the hand-off alone gave the figures above for both products:
+0.074 ns setup and +0.049 ns hold at 6.667 ns, and +0.907 ns and
+0.049 ns at 7.5 ns.
