signoff-2: one make signoff from a clean checkout of 7c15b75 (release 1.1)
==========================================================================

``make signoff`` ran on a fresh clone of commit 7c15b75 beside the locked
limits, with an empty ``build/``, and ended with exit status 0 after 1,621 s
(27.0 minutes). ``make -k handoff handoff-flat model-vs-flat correlation``
followed on the same build in 345 s: the hand-off set, its SDC check (equal
within 0.1 ps at every level, mode and corner) and flat timing from it
passed, and model-vs-flat failed as listed below. The verdict lines are in
runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Two runs before it failed and were fixed: on 3ae471e the budget check found
24 to 45 ``out_data`` pins per lane over 20 fF (up to 28.3 fF), and on
81683f5 the top's capacitance check found ``u_lane3_scan_out_3_buffer/X`` at
615 fF against 600 fF (runs/top-route-4.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane
     - jrx_top
   * - Setup slack, slow, max RC (ns)
     - +0.223
     - +0.570
   * - Hold slack, fast, min RC (ns)
     - +0.086
     - +0.087
   * - Port registers from the mean (ns)
     - 0.038
     - 0.042
   * - Static drop, worst rail
     - 0.15%
     - 0.99%
   * - Standard-cell area (um2)
     - 212,640
     - 398,849
   * - Power at the workload (mW)
     - 38.1
     - 190.5
   * - Mutants, all / control
     - 30/30, 20/20
     - 28/30, 20/20

Project checks: flat timing setup +0.168 ns and hold +0.062 ns (func; shift
+1.871 and +0.062 ns); scan shift through 4 lane chains and 20 top chains;
the four-state reset check; utilization 53.0% with the spare cells and 52.6%
without; three channels of at most 40 um; partition clocks -0.045 to
+0.038 ns from the top's mean; budgets in all four instances pass, smallest
margin +0.007 ns (``sd_reset`` setup), lane output loads at most 16.3 fF.

Rebuild: the routed DEF of this clone and of a separate build of the same
sources at six threads are equal, byte for byte::

    a2ce7bee7537c58728227a84cb911d146eed80d5c44e1296a201133a8dafde41  build/jrx_lane/final/jrx_lane.def
    4ab639028fad2ca5e0a15e0e5602def6919eef737592e68c57823b151f8344d4  build/jrx_top/final/jrx_top.def

Correlation (runs/correlation/): the top's ten worst setup endpoints by
sign-off read 45 to 47 ps worse in the flow, and its hold endpoints 9 to
30 ps worse. The lane's scan-data endpoints read 69 to 73 ps worse in the
flow, and its correction-table endpoints (``u_fec.u_table.entry_top``)
0.20 ns worse in the flow and flat alike; the top's ``rel_run`` and SerDes
outputs read 0.13 to 0.19 ns worse in both. The extraction is no longer the
cause, since resistance and capacitance now match sign-off's; the cause of
these differences was not found, and the row flow-extraction stays in
signoff/pending.

``make model-vs-flat`` fails: the lane's view with the top's hand-off SDC is
kinder than flat by up to 0.027 ns on hold (``rel_run`` and ``sd_`` inputs of
lane 3, both modes) through the lane's boundary wires. Not run for this
record: ``make mutant-draws``, ``make formal-occupancy`` and
``make bench-occupancy`` (runs/mutant-draws.rst, runs/occupancy.rst).
