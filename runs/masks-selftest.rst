masks-selftest-1: mask layers of release 1.2 and the comparison's self-test
============================================================================

Release 1.2 is a metal-only revision of the routed 1.1 top, so masks are
ordered only for the layers that differ, and no base layer may differ.
``scripts/mask_compare.py`` compares the two top GDS files layer by layer
with an XOR of the flattened tops in deep mode on four threads. It names each
layer from the kit's KLayout layer table and classes it as base, back-end or
no mask. Base layers are the front-end layers below Metal1 (Cont included)
and the device marker layers (Recog, DigiBnd, DigiSub, SRAM, RES, TRANS).
Pin shapes count with their metal, and labels are compared by string and
position without ordering a mask.

We ran both targets on commit 48957f0 with the top GDS files of the 1.1 and
1.2 builds at 6012b29, copied into the build folder:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/jrx_top/final/jrx_top.gds`` (1.1)
     - ``9d14a0be41de9e060df7e300d25493f5147f7eea81d7f788ec6054a5f0eafc9c``
   * - ``build/jrx_top_eco/final/jrx_top.gds`` (1.2)
     - ``e6fc7fe4c5fa54a56e691d73399ce45b82c2eae54bd56c1572a5d07bcd5a3a5b``

Release 1.2 against 1.1
-----------------------

``make masks`` took 216 s and exited 0. Every base layer is equal, and the
differences are in Metal2 to Metal5 and Via1 to Via4:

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

The other 30 layers of ``build/masks/jrx_top.txt`` show 0.000000 um2 and no
label difference. Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
unchanged.

Self-test
---------

``make masks-selftest`` took 7 min 54 s and passed 6 of 6 cases. The
generator moved the lowest NAND2 of the top (``sg13g2_nand2_1`` at 933.12,
948.78 um) right by one site of 0.48 um in one copy, and added a 3.00 x
2.00 um box on drawn Metal2 at 10.00, 10.00 um in another, where no Metal2
lies within 2 um.

.. list-table::
   :header-rows: 1

   * - Case
     - Compared
     - Expected
     - Exit
     - Time
     - Result
   * - identity
     - 1.1 against itself
     - exit 0, no row differs
     - 0
     - 152 s
     - pass
   * - moved
     - 1.1 against the moved NAND2
     - exit 1, Activ, GatPoly and Cont named, only the cell's layers differ
     - 1
     - 167 s
     - pass
   * - added
     - 1.1 against the added box
     - exit 0, Metal2 (10/0) alone differs, by 6.000000 um2
     - 0
     - 150 s
     - pass
   * - missing_file
     - a file that doesn't exist
     - exit 2
     - 2
     - 1 s
     - pass
   * - missing_top
     - a small file, top cell ``jrx_none``
     - exit 2
     - 2
     - 0 s
     - pass
   * - unknown_layer
     - a small file with a box on 250/0
     - exit 2
     - 2
     - 0 s
     - pass

The identity case printed 38 rows at 0.000000 um2 with no label difference
and the summary ``masks to order: none``.

The moved case named the base layers and exited 1. These are its rows that
differ (every other row shows 0.000000 um2 and no label difference):

.. code-block:: text

   Activ.drawing          1/0      base              2.073600        -
   GatPoly.drawing        5/0      base              1.298000        -
   Cont.drawing           6/0      base              0.569600        -
   Metal1.drawing         8/0      back-end          2.414850        -
   Metal1.pin             8/2      back-end          1.441800        0
   Metal1.text            8/25     back-end          0.000000       20
   pSD.drawing            14/0     base              0.748000        -
   masks to order: Activ Cont GatPoly Metal1 pSD, base layers differ: Activ Cont GatPoly pSD, labels only: Metal1.text

NWell does not differ because the row's well covers both positions of the
cell. The 20 labels are the cell's ten Metal1 labels at the old and the new
position.

The added case printed one row that differs, and its summary:

.. code-block:: text

   Metal2.drawing         10/0     back-end          6.000000        -
   masks to order: Metal2

The three error cases printed these messages:

.. code-block:: text

   mask_compare: .../masks/selftest/none.gds is missing
   mask_compare: .../masks/selftest/small.gds has no cell jrx_none
   mask_compare: 250/0 (not in the kit table) is in no layer class

Checks of the checks
--------------------

The self-test's check was seen to fail once. On a copy of the case results
with the moved case's exit set to 0 and the added area set to 5.76 um2, it
reported ``moved FAIL exit 0, expected 1`` and ``added FAIL area 5.760000
um2, expected 6.000000``, then ``4 of 6 cases pass``, and exited 1.

We compared the deep-mode figures of the moved case once with a flat XOR in
a separate KLayout session. In a 50 um window around the cell, Activ,
GatPoly, Cont, Metal1, Metal1.pin, pSD and NWell gave the same areas to the
last digit. Over the whole die, a flat XOR of Activ and of GatPoly gave
2.0736 and 1.298 um2 and took 56 s per layer, against about 5 s in deep mode.

Not run
-------

- The 1.1 top was not rebuilt in this clone with ``make top-final``. Both GDS
  files are copies of the builds named above.
- The comparison used about one core on average (99 % CPU in an identity
  run under ``time``), because reading and the label comparison in Python
  take most of its time. Four threads are its limit.
- No case covers a layer that can't be read, because no GDS at hand makes
  the reader fail on one layer alone.
