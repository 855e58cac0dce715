model-vs-flat-3: the partition's views against flat on release 1.4
===================================================================

``make model-vs-flat`` times every path between the top and a partition
twice, with the lane's final views and the top's hand-off SDC, and flat,
in func and shift at slow (maximum RC) and fast (minimum RC), in all four
instances: 9,600 paths. Since this release it fails both where the view is
kinder than flat by a picosecond and where it is more than 30 ps more
pessimistic, and it writes both sides' slacks to 0.1 ps
(``build/budgets/model_vs_flat/*.model.paths`` and ``*.flat.paths``).

Port cells at the pins
----------------------

With a cell at every partition pin (runs/port-cells-1.rst) the first run
failed only by a picosecond:

.. code-block:: text

    FAIL u_lane3 sd input hold, port paths: the model is kinder than flat on 19 of 133 paths, by up to +0.001 ns (sd_ready lane3_sd_ready)
    FAIL u_lane3 sts output setup, register paths: the model is kinder than flat on 4 of 23 paths, by up to +0.001 ns (sts_start u_release.phase[25]$_DFFE_PP0P_/D)
    model flat func slow: FAIL, 18 faults
    model flat func fast: FAIL, 10 faults

From the slacks to 0.1 ps the view was at most 0.6 ps kinder than flat
(``out_data`` setup at slow) and at most 2.7 ps more pessimistic. The check
rounds each slack to the picosecond before it compares them, so a
difference of 0.1 ps can read as 1 ps. The error is the view's: its arcs are
tables over transition and load that the top interpolates between points,
and no table is exact. A timer only rounds what it computes, so the fix
belongs in the view. ``flow/view_margin.tcl`` gives every view a guard band
of 2 ps after the router writes it: setup and hold constraints grow by 2 ps,
and of the two arcs that the view holds for each clock-to-output or through
path (the router writes an early and a late one), the early arc comes 2 ps
earlier and the late one 2 ps later. Since rounding keeps order, a view that
is never kinder before rounding is never kinder after it. The top was laid
out again on views with the guard band.

Result
------

.. code-block:: text

    model flat func slow: PASS
    model flat func fast: PASS
    model flat shift slow: PASS
    model flat shift fast: PASS

.. list-table::
   :header-rows: 1

   * - Views
     - Kindest (ns)
     - Most pessimistic (ns)
     - Sessions failed
   * - release 1.3 final views, 1.3 layout
     - +0.028 (``rel_run`` hold, lane 3)
     - -0.037 (``rel_run`` setup, lane 3)
     - 4 of 4 (127 faults, 8 of them for pessimism)
   * - release 1.4 views before the guard band
     - +0.001 (0.6 ps unrounded)
     - -0.003
     - 4 of 4 (56 faults)
   * - release 1.4 views
     - -0.001
     - -0.006 (``scan_out`` setup, slow)
     - none

The integration notes (Timing model) give the worst figure of each group of
pins. The 1.3 row comes from the new check run on the 1.3 build, its final
views and hand-off SDC. The model-vs-flat self-test, which gives each corner
the other corner's view, fails as it must, kinder on one check and more
than 30 ps more pessimistic on the other.

Not covered
-----------

The figures hold for this layout and the hand-off SDC. A top whose nets
load the partition pins more heavily than this one's (6.7 to 16.3 fF on the
outputs) would read the output tables further from their points.
