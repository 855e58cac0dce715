Written by scripts/timing_correlation.tcl for jrx_top. For each mode, corner and
check, the 100 worst endpoints by sign-off that the source also times; a
difference is the source's slack less sign-off's, and over 20 ps it needs
a listed cause. Every compared endpoint is in jrx_top.tsv.

.. list-table:: jrx_top against sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Source
     - Compared
     - Within 20 ps
     - Listed cause
     - No cause
     - Largest (ps)
     - Largest without a listed cause (ps)
   * - func
     - slow
     - setup
     - flow
     - 100
     - 100
     - 0
     - 0
     - 0
     - 0
   * - func
     - slow
     - setup
     - flat
     - 100
     - 100
     - 0
     - 0
     - 10
     - 10
   * - func
     - slow
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 6
     - 6
   * - func
     - slow
     - hold
     - flat
     - 100
     - 100
     - 0
     - 0
     - 6
     - 6
   * - func
     - fast
     - setup
     - flow
     - 100
     - 100
     - 0
     - 0
     - 0
     - 0
   * - func
     - fast
     - setup
     - flat
     - 100
     - 100
     - 0
     - 0
     - 14
     - 14
   * - func
     - fast
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 2
     - 2
   * - func
     - fast
     - hold
     - flat
     - 100
     - 100
     - 0
     - 0
     - 8
     - 8
   * - shift
     - slow
     - setup
     - flow
     - 100
     - 100
     - 0
     - 0
     - 4
     - 4
   * - shift
     - slow
     - setup
     - flat
     - 100
     - 100
     - 0
     - 0
     - 4
     - 4
   * - shift
     - slow
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 6
     - 6
   * - shift
     - slow
     - hold
     - flat
     - 100
     - 100
     - 0
     - 0
     - 6
     - 6
   * - shift
     - fast
     - setup
     - flow
     - 100
     - 100
     - 0
     - 0
     - 2
     - 2
   * - shift
     - fast
     - setup
     - flat
     - 100
     - 100
     - 0
     - 0
     - 2
     - 2
   * - shift
     - fast
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 2
     - 2
   * - shift
     - fast
     - hold
     - flat
     - 100
     - 100
     - 0
     - 0
     - 8
     - 8
