signoff-4: one make signoff from a clean checkout of 1f411b8 (release 1.3)
==========================================================================

``make signoff`` ran on a fresh clone of commit 1f411b8 beside the locked
limits, with an empty ``build/``, and ended with exit status 0 after 3,584 s
(59.7 minutes). It rebuilt both levels, the 1.1 top and the 1.2 top made from
it in its spare cells, signed off the lane, the 1.1 top and the 1.2 top one
after the other with the kit's own Liberty, ran the project's checks on both
tops and ended with ``make correlation``. The verdict lines are in
runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS jrx_top_eco: 32 passed; not applicable: rebuilt, record

Release 1.3 is the layout of release 1.2. The routed DEFs of the build equal
1.2's to the byte::

    a2ce7bee7537c58728227a84cb911d146eed80d5c44e1296a201133a8dafde41  build/jrx_lane/final/jrx_lane.def
    4ab639028fad2ca5e0a15e0e5602def6919eef737592e68c57823b151f8344d4  build/jrx_top/final/jrx_top.def
    83dd8a71a43a7d9b3eddc29924764b6f05de8a389ce83c35fd57c97003bea1e7  build/jrx_top_eco/final/jrx_top.def

and so do the lane's layout views, against which the top was laid out
(``jrx_lane_slow.lib`` f6ddbdcf..., ``jrx_lane.lef`` 207beaa5...). What is new
is the final extraction, the final views, the hand-off SDC and the sign-off's
Liberty (runs/correlation-1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane, 1.2
     - jrx_lane, 1.3
     - 1.2 top, 1.2
     - 1.2 top, 1.3
   * - Setup slack, slow, max RC (ns)
     - +0.223
     - +0.177
     - +0.570
     - +0.665
   * - Hold slack, fast, min RC (ns)
     - +0.086
     - +0.071
     - +0.087
     - +0.089
   * - Port registers from the mean (ns)
     - 0.038
     - 0.037
     - 0.042
     - 0.042
   * - Static drop, worst rail
     - 0.15%
     - 0.16%
     - 0.99%
     - 1.01%
   * - Power at the workload (mW)
     - 38.1
     - 38.3
     - 190.6
     - 192.0
   * - Throughput, release latency, spread
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0

What moved, and why:

- The lane's setup slack fell by 46 ps and its hold slack by 15 ps, because
  sign-off now times the standard cells with the kit's revision 0.1.4, which
  takes 9 to 18 ps longer on each long-slew cell of the correction-table path.
  Its worst setup endpoint is now ``u_fec.u_table.entry_top[1][10]`` (+0.177
  ns), where the flow had it all along, and no longer the scan input of
  ``u_descrambler.out_data[8]``, whose budget now counts from the mean (+0.256
  ns).
- The top's setup slack rose by 95 ps: its worst endpoints, the partitions'
  ``sd_data`` pins, took the SerDes budget from the reference register's late
  arrival, and now from the mean.
- Power and drop rose by under 1%, with the kit's typical Liberty.

``jrx_top_eco``, the 1.2 top that release 1.3 hands off, kept its frozen
layers (base layers, pins, pin order, outline, clock tree, TopMetal2 and
TopVia2: 0 changes each), its equivalence with the 1.2 RTL, its goals of no
added, removed, moved or resized cell, coverage of 696 of 696 lines and 278 of
278 branches, the default mutant draw's 28 of 30 and 20 of 20 with the
survivors 12 and 23, and its three faults, each caught by the bench
(``sysref_seen_ignored_edge`` and ``sysref_seen_write_wins`` in ``realign``,
``sysref_seen_high_at_reset`` in ``core_reset``).

Project checks on the 1.2 top (``eco-checks``): flat timing setup +0.174 ns
and hold +0.071 ns in func, +1.693 and +0.071 ns in shift; scan shift through
20 chains; the four-state reset check; three channels of 39.84 um; partition
clocks from -33 to +46 ps of the top's mean at slow; budgets in all four
instances pass in both modes at both corners, the smallest margin +0.115 ns
(``sd_reset`` of lane 1 at slow), and the budget self-test's six bad inputs
fail. On the 1.1 top, flat timing gave +0.174 and +0.071 ns in func and +1.879
ns in shift. ``eco-selftest`` refused both bad changes, and ``masks-selftest``
passed 6 of 6 cases. ``make masks`` gave the layers of runs/signoff-3.rst,
since neither top's GDS changed in its drawn shapes.

Correlation
-----------

``make correlation``, the last part of the run::

    correlation jrx_lane: PASS, every difference within 20 ps or listed (largest without a listed cause 0.003 ns)
    correlation jrx_top: PASS, every difference within 20 ps or listed (largest without a listed cause 0.014 ns)

The summaries are in runs/correlation/, copied from build/correlation/ of the
run; the .tsv files of every compared endpoint beside them stayed in the
build.

Hand-off and the open rows
--------------------------

``make -k handoff handoff-flat eco-model-vs-flat`` followed on the same build
in 423 s and ended with status 2, from ``eco-model-vs-flat`` alone. The
hand-off set is that of the 1.2 top with the lane's final views (39 files in
its MANIFEST, which notes the one uncommitted change of the clone,
``runs/signoff.csv`` from ``--record``). Its SDC check equals the project's
SDC with a largest difference of 0.0000 ns at every level, mode and corner,
and flat timing and the budgets from the hand-off set alone pass in both modes
at both corners. The record of the set reads::

    level     verdict   release_latency_cycles  lane_latency_spread_cycles  throughput_gbps  layout
    jrx_lane  PASS                           6                           0           68.267  as signed off
    jrx_top_eco PASS                           6                           0           68.267  as signed off

``eco-model-vs-flat`` fails, with the final views as with the layout views of
1.2::

    model flat func slow: FAIL, 35 faults
    model flat func fast: FAIL, 25 faults
    model flat shift slow: FAIL, 35 faults
    model flat shift fast: FAIL, 24 faults

The view is kinder than flat by up to 0.028 ns on hold (``rel_run`` of lane
3), 0.026 ns (``sd_`` inputs) and 0.012 ns (``cfg_``), and by 1 or 2 ps on
many other paths (runs/model-vs-flat-2.rst). It stays in ``signoff/pending``,
as do the mutant rows and ``buffer-overrun``, whose RTL and bench are those of
1.2; ``make mutant-draws`` was not run again.

Not run on this build: ``make mutant-draws``, ``make formal-occupancy``,
``make bench-occupancy`` and the stricter antenna deck of the closing notes.
The tags still build: on fresh clones, ``make eco-final`` at ``1.2`` (0c534fa)
ended with status 0 after 213 s, with its base DEFs OK against
``eco/base.sha256`` and the 1.2 top DEF 83dd8a71 again, and ``make top-final``
at ``1.1`` (7c15b75) and ``1.0`` (a7ae919) after 211 and 213 s, with the top
DEFs 4ab63902 and 3f7ed3b2 of runs/signoff-3.rst.
