signoff-1: one make signoff from a clean checkout of a7ae919
============================================================

``make signoff`` ran on a fresh clone of commit a7ae919, with an empty HOME
and an empty ``build/``, and ended with exit status 0 after 1,038 s
(17.3 minutes): every level from synthesis to GDS, the sign-off of the lane
and then of the top, flat timing, scan shift, the four-state reset check, the
partition checks and the budgets in all four instances. ``make handoff``
then built the hand-off set from the same build in 177 s, and
``make handoff-flat model-vs-flat correlation`` followed. CI (``make ci``)
passed on a clean clone of 8c8a2eb in 188 s; the commits between change no
file that CI runs except the lane's constraints. The verdict lines are in
runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone has no locked limits beside it, so the ``lock`` check had nothing
to compare there; ``signoff lock`` in the working tree, where they are,
passed. ``record`` wrote the figures instead of comparing them.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane
     - jrx_top
   * - Setup slack, slow, max RC (ns)
     - +0.394
     - +0.177
   * - Hold slack, fast, min RC (ns)
     - +0.111
     - +0.069
   * - Port registers from the mean (ns)
     - 0.056 (at most 0.5)
     - 0.047 (at most 0.5)
   * - Static drop, worst rail
     - 0.15% (VSS)
     - 0.93% (VDD)
   * - Die (um2), goal
     - 824,841, at most 826,000
     - 4,749,154, at most 4,762,000
   * - Standard-cell area (um2)
     - 210,539
     - 390,862
   * - Power at the workload (mW)
     - 38.0
     - 189.3
   * - Mutants, all / control
     - 30/30, 20/20
     - 28/30, 20/20
   * - DRC, LVS
     - clean
     - clean

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func / shift, slow (max RC)
     - setup +0.180 / +2.195 ns, hold +0.162 / +0.162 ns
   * - Flat timing, func / shift, fast (min RC)
     - setup +1.607 / +5.442 ns, hold +0.049 / +0.049 ns
   * - Scan shift
     - 4 chains in the lane (449, 449, 449, 450 flops), 20 in the top
   * - Four-state reset check
     - RTL and lane netlist: every output known after reset
   * - Utilization, channels
     - 52.5%, three channels of 39.84 um
   * - Partition clocks against the top's mean
     - -0.091 to +0.001 ns slow, -0.018 to +0.035 ns fast (limit 0.15)
   * - Budgets in all four instances, both modes and corners
     - pass; smallest margins +0.006 ns (sd_ outputs, setup, slow) and
       +0.014 ns (cfg_ in shift, setup, fast)
   * - The same from the hand-off set alone (``make handoff-flat``)
     - flat timing and budgets pass in every mode and corner
   * - Partition model against flat (``make model-vs-flat``)
     - fails: kinder by up to 0.011 ns on register paths, 0.106 ns on port
       paths

The model's port paths count their budgets from the top's flops, and the
flat design from the partition's own flops, whose mean lies 0.07 to 0.09 ns
before the top's at the slow corner for lanes 0 and 1. The row stands in
signoff/pending, and the integration notes give the figure.

Correlation
-----------

``make correlation`` (scripts/timing_correlation.tcl) sets each endpoint's
slack from sign-off beside the flow's final report and flat timing. The
tables are runs/correlation/jrx_lane.rst and jrx_top.rst.

- Hold agrees within 0.021 ns at both levels on the listed endpoints, the
  flow a little pessimistic.
- Setup of the lane reads 0.07 to 0.08 ns worse in the flow than at
  sign-off (+0.320 against +0.394 ns on the descrambler's worst endpoint).
- The top's worst endpoint, ``u_release.point_q``, agrees within 3 ps
  (+0.180 against +0.177 ns), and ``window_q`` within 26 ps. The LEMC's
  counter reads kinder in the flow: ``lemc[4]`` +0.440 against +0.211 ns.

The flow extracts with the sign-off's rules and RC corners, and the
capacitance of every net compared agrees (1.12 times nominal at slow). The
resistance does not: the router's own extraction gave one 0.48 pF net of the
release controller 274 ohm in 10 segments, where sign-off's OpenROAD
extraction has 2,287 ohm in 58. An OpenROAD extraction of the routed DEF with
the same rules files reproduces sign-off's SPEF on that net exactly, in
capacitance and resistance. With it as the flow's final extraction, the
lane's timing views changed, and the top that the flow then built missed
setup by 0.35 ns at the LEMC and the release point; there was no time left
for another layout, so the final extraction stays the router's, and the
difference stands in signoff/pending. Sign-off, which extracts for itself,
is the judge of every figure above.

Metal density
-------------

From ``make metal-density`` on the hand-off GDS, drawn area over the die and
the lowest and highest coverage in 800 um windows stepped by 400 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - jrx_lane
     - jrx_top (partitions included)
   * - Metal1
     - 30.1% (31.2 to 31.3)
     - 26.4% (24.8 to 30.3)
   * - Metal2
     - 23.5% (24.4 to 27.0)
     - 17.9% (16.3 to 23.5)
   * - Metal3
     - 28.4% (30.1 to 32.3)
     - 26.0% (24.8 to 31.5)
   * - Metal4
     - 25.8% (26.5 to 29.6)
     - 19.8% (18.4 to 25.5)
   * - Metal5
     - 22.2% (24.1 to 25.3)
     - 21.7% (19.1 to 26.6)
   * - TopMetal1
     - 5.6% (5.7 to 5.7)
     - 6.8% (5.4 to 7.5)
   * - TopMetal2
     - not used
     - 20.4% (19.9 to 20.0)

Not run
-------

The typical corner is timed only by sign-off. The loads that the top puts on
the partition's outputs are not compared with the 20 fF of the partition's
constraints. Mutant draws 2 and 3 were run by hand, not by ``make signoff``
(signoff/pending).
