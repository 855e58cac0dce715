signoff-3: one make signoff from a clean checkout of 0c534fa (release 1.2)
==========================================================================

``make signoff`` ran on a fresh clone of commit 0c534fa beside the locked
limits, with an empty ``build/``, and ended with exit status 0 after 3,240 s
(54.0 minutes). It rebuilt the 1.1 lane and top from their sources, checked
their routed DEFs against the checksums of release 1.1, made the 1.2 top from
the routed 1.1 top in its spare cells, signed off the lane, the 1.1 top and
the 1.2 top one after the other, and ran the project's checks on both tops.
The verdict lines are in runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS jrx_top_eco: 32 passed; not applicable: rebuilt, record

``jrx_top_eco`` is the 1.2 top. Among its checks:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 160 s
         base_layers, pins, pin_order, outline, clock_tree, layer/TopMetal2,
         layer/TopVia2: 0 changes each
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  faults       3 of 3 items passed, 22 s
   PASS  goals        9 of 9 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23

The three faults were each caught by the bench: ``sysref_seen_high_at_reset``
in ``core_reset`` ("SYSREF high since before the reset: EVENT reads
00100000, expected 00000000"), and ``sysref_seen_write_wins`` and
``sysref_seen_ignored_edge`` in ``realign``. Coverage is 696 of 696 lines and
278 of 278 branches, and the default mutant draw 28 of 30 and 20 of 20, with
the two survivors of 1.1 (12 and 23).

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane
     - jrx_top 1.1
     - jrx_top 1.2
   * - Setup slack, slow, max RC (ns)
     - +0.223
     - +0.570
     - +0.570
   * - Hold slack, fast, min RC (ns)
     - +0.086
     - +0.087
     - +0.087
   * - Port registers from the mean (ns)
     - 0.038
     - 0.042
     - 0.042
   * - Static drop, worst rail
     - 0.15%
     - 0.99%
     - 0.99%
   * - Standard-cell area (um2)
     - 212,640
     - 398,849
     - 398,849
   * - Power at the workload (mW)
     - 38.1
     - 190.5
     - 190.6
   * - Throughput, release latency, spread
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0
     - 68.267 Gb/s, 6, 0

Project checks on the 1.2 top (``eco-checks``): flat timing setup
+0.168 ns and hold +0.062 ns in func, +1.690 and +0.062 ns in shift (1.1:
+1.871 ns; the worst shift path now runs from ``u_reg_port.hold_addr[9]``
through the address decode and the two new read-data gates to
``u_reg_port.rd_hold[20]``); scan shift through 20
chains; the four-state reset check on the patched RTL and on it with the lane
netlist; utilization 53.0% (the 1.1 lane); three channels of 39.84 um;
partition clocks within 0.150 ns of the top's mean at both corners; budgets
in all four instances pass in both modes at both corners, with 564 lane
outputs and none over its load; the budget self-test's six bad inputs fail.
The same checks on the 1.1 top gave the figures of runs/signoff-2.rst.
``eco-selftest`` refused both bad changes, and ``masks-selftest`` passed 6
of 6 cases (identity 134 s, moved cell 159 s, added box 125 s).

Base and lane
-------------

``eco-base`` on the clean clone::

    jrx_lane/final/jrx_lane.def: OK
    jrx_top/final/jrx_top.def: OK

and the lane's hand-off files, which 1.2 takes unchanged::

    90e7988a7a6dd59e66cb65c0451b88ca1c4b8c8fd8fed8108999f0d39bf727ff  jrx_lane/final/jrx_lane.gds
    a2ce7bee7537c58728227a84cb911d146eed80d5c44e1296a201133a8dafde41  jrx_lane/final/jrx_lane.def
    207beaa523e38920ff3b9fd166f71c21c0eb4d65dc0ca7717f53b4cfd263316f  jrx_lane/views/jrx_lane.lef
    f6ddbdcf88bfde2fba8fe95da046272634348e16754a4775dd046234e00d429e  jrx_lane/views/jrx_lane_slow.lib
    e07722043b89a5212237f861f9d7cb58fa89031d6d35d8085dc4ad9a27b1cc30  jrx_lane/views/jrx_lane_typ.lib
    b743389d6afac31e4b0197d687542e09e5e80081ab743b0cdb17bd82e76d22a5  jrx_lane/views/jrx_lane_fast.lib
    4ab639028fad2ca5e0a15e0e5602def6919eef737592e68c57823b151f8344d4  jrx_top/final/jrx_top.def

The DEF, LEF and Liberty files are byte-equal to those of a second build of
the same sources in the working tree. Release 1.1 recorded only its DEF
checksums, which these equal. The GDS writer stamps the time in every
library and structure header, so two builds' GDS differ in 1,452 bytes; the
mask comparison of the two lane GDS files found no difference on any layer.
The routed DEF of the 1.2 top is the same in both builds
(``83dd8a71a43a7d9b3eddc29924764b6f05de8a389ce83c35fd57c97003bea1e7``).

Masks
-----

``make masks`` (``build/masks/jrx_top.txt``), 1.1 against 1.2:

.. code-block:: text

   Metal2.drawing         10/0     back-end         41.341375        -
   Via1.drawing           19/0     back-end          0.256500        -
   Via2.drawing           29/0     back-end          1.985500        -
   Metal3.drawing         30/0     back-end        113.630900        -
   Via3.drawing           49/0     back-end          0.758100        -
   Metal4.drawing         50/0     back-end         96.038375        -
   Via4.drawing           66/0     back-end          2.346500        -
   Metal5.drawing         67/0     back-end        666.543000        -
   masks to order: Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The other 30 layers, every base layer among them, show no difference.

Hand-off and the open rows
--------------------------

``make -k handoff handoff-flat eco-model-vs-flat eco-correlation`` followed on
the same build in 339 s. The hand-off set is that of the 1.2 top with the 1.1
lane (47 files in its MANIFEST). Its SDC check equals the project's SDC within
0.1 ps at every level, mode and corner, and flat timing and the budgets from
the hand-off set alone pass in both modes at both corners. The record of the
set reads::

    level     verdict   release_latency_cycles  lane_latency_spread_cycles  throughput_gbps  layout
    jrx_lane  PASS                           6                           0           68.267  as signed off
    jrx_top_eco PASS                           6                           0           68.267  as signed off

The MANIFEST notes 5 uncommitted changes in the clone: ``runs/signoff.csv``,
which the sign-off's ``--record`` writes, and the four layout pictures, which
``make pictures`` had written again while the hand-off ran. Neither is an
input of the hand-off.

``eco-model-vs-flat`` failed as on 1.1: the lane's view is kinder than flat
by up to 0.027 ns on hold (``rel_run``, ``sd_`` inputs). ``eco-correlation``
gave a largest difference from sign-off of 0.191 ns over the listed top
endpoints, as on 1.1. ``make mutant-draws MUTANT_LEVELS=jrx_top_eco`` in the
working tree at the same sources: draw 2 passes, draw 3 catches 25 of 30
(bar 26), as on 1.1. These stay in ``signoff/pending``.

Not run on this build: ``make formal-occupancy`` and ``make bench-occupancy``
(the lane and the release controller are unchanged from 1.1), and the
stricter antenna deck of the closing notes.

Older releases
--------------

``make top-final`` on fresh clones of the tags ``1.1`` (7c15b75) and ``1.0``
(a7ae919) ended with exit status 0 after 141 and 145 s. The routed top DEF of
1.1 is ``4ab63902...`` again; 1.0 recorded no checksum, and its build gave
``3f7ed3b2...``.
