model-vs-flat-2: the lane's final views against flat on release 1.3
=====================================================================

Release 1.3 hands off the lane's final views, written from the final
extraction (OpenRCX, as sign-off extracts), with the top's hand-off SDC
written from the means as numbers (runs/correlation-1.rst). ``make
eco-model-vs-flat`` times every path between the 1.2 top and a partition with
those views and SDC, and flat, in func and shift at slow and fast, in all four
instances: 9,600 paths. It still fails, as it does on the layout views of 1.2
(``MODEL_VIEWS=build/jrx_lane/views``). We ran the same sessions with a
listing of every path, on a build of the same commit whose files equal those
of runs/signoff-4.rst (the SPEFs but for their date line), to see where the
views err.

Results
-------

Model slack less flat slack in ps, over both modes, both corners and the four
instances, as the check counts it (slacks rounded to the picosecond). A
positive figure is a path on which the view is kinder. The last column comes
from the listing, in which the slacks were written to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Paths
     - Kinder
     - Kindest
     - Most pessimistic (listing)
   * - ``sd_`` inputs, hold
     - 2,128
     - 500
     - +26
     - -1
   * - ``sd_`` inputs, setup
     - 2,128
     - 27
     - +1
     - -31
   * - ``rel_run``, hold
     - 16
     - 16
     - +28
     - +6
   * - ``rel_run``, setup
     - 16
     - 0
     - -12
     - -37
   * - ``cfg_``, hold
     - 104
     - 80
     - +12
     - 0
   * - ``cfg_``, setup
     - 104
     - 2
     - +1
     - -22
   * - ``rst_n``, ``scan_`` inputs, setup and hold
     - 144
     - 4
     - +1
     - -1
   * - ``out_data``, setup and hold
     - 4,096
     - 261
     - +1
     - -3
   * - ``sts_``, setup and hold
     - 736
     - 151
     - +2
     - -2
   * - ``sd_`` and ``scan_`` outputs, setup and hold
     - 128
     - 8
     - +1
     - -4

The check's own summary, per session::

    model flat func slow: FAIL, 35 faults
    model flat func fast: FAIL, 25 faults
    model flat shift slow: FAIL, 35 faults
    model flat shift fast: FAIL, 24 faults

By the distance from the pin to the farthest cell on the lane's side of its
net, from the listing:

.. list-table::
   :header-rows: 1

   * - Boundary net
     - Paths
     - Kinder
     - Kindest
     - Most pessimistic
   * - under 50 um
     - 5,232
     - 110
     - +1
     - -4
   * - 50 to 150 um
     - 2,352
     - 349
     - +2
     - -5
   * - 150 to 300 um
     - 960
     - 222
     - +28
     - -37
   * - over 300 um
     - 1,056
     - 257
     - +26
     - -31

Cause
-----

Every error over 5 ps sits on a pin whose first cells in the lane lie 150 to
616 um from the pin: ``sd_ready`` (616 um to its input buffer),
``cfg_sd_reset`` (544), ``cfg_polarity`` (517), ``cfg_emb_len`` (471 to 502,
to hold delay cells), ``sd_data[129]`` (474) and ``rel_run`` (238, with 0.16
pF at the pin). A Liberty pin has one lumped capacitance, and the view times
the wire behind it from an ideal edge at the pin. Flat, the top's driver sees
the lane's wire as a resistive line and is faster, while the far end is later.
On ``rel_run`` into lane 3, hold at slow in func::

    model  0.1646  0.8417  0.7824  3.4365 v rebuffer3431/X (sg13g2_buf_1)
                   0.8419  0.0119  3.4484 v u_lane3/rel_run (jrx_lane)
    flat   0.1643  0.8487  0.7481  3.4023 v rebuffer3431/X (sg13g2_buf_1)
                   0.8576  0.0671  3.4694 v u_lane3/input572/A (sg13g2_buf_2)

The driver takes 34 ps longer into the lumped load, the wire and the view's
ideal edge give back 7 ps, and the view is 27 ps kinder (slack 2.1158 against
2.0885 ns). On ``sd_ready`` the top's ``sg13g2_buf_4`` port buffer takes
0.2100 ns into the lumped pin and 0.1850 ns flat, and the view is 26 ps kinder
(1.0472 against 1.0214 ns). For setup the same lumped load makes the view
pessimistic, by up to 37 ps on ``rel_run``, more than the 30 ps that the view
may be.

Where the boundary net is under 150 um, the view is at most 2 ps kinder and 5
ps more pessimistic, and in the listing 459 of those 7,584 paths are still
kinder by 1 or 2 ps, from the view's tables and the edge at its pins.

Tried and ruled out
-------------------

- Hold arcs written with the input nets' resistance taken out of the lane's
  SPEF, so that the view counts no wire delay behind the pin: the ``rel_run``
  hold paths became 139 to 248 ps pessimistic and the ``sd_`` inputs stayed up
  to 14 ps kinder, since the driver's error at the top is not the view's to
  remove (func, slow, on the 1.2 views).
- One smaller capacitance for early paths cannot serve both a ``sg13g2_buf_1``
  driver (``rel_run``), which sees nearly the whole capacitance, and a
  ``sg13g2_buf_4`` (``sd_ready``), which sees much less.

What it needs
-------------

The large errors go away when the lane's port cells stand at their pins, as
the plan has them for the ``sd_`` port registers. That moves cells of the
routed lane, so it belongs to a full-layer release, with the top laid out
again on the new views. Even then the 1 to 2 ps of the tables remain, so the
check as written, which fails on a view kinder by one picosecond, would still
fail on some short boundary nets. Until then the integration notes (Timing
model) give the margin per group of pins, now from these figures, and the row
``model-vs-flat`` stays in ``signoff/pending``.
