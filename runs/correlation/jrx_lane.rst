Written by scripts/timing_correlation.tcl for jrx_lane. For each mode, corner and
check, the 100 worst endpoints by sign-off that the source also times; a
difference is the source's slack less sign-off's, and over 20 ps it needs
a listed cause. Every compared endpoint is in jrx_lane.tsv.

.. list-table:: jrx_lane against sign-off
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
     - 3
     - 3
   * - func
     - slow
     - setup
     - flat
     - 100
     - 53
     - 47
     - 0
     - 1959
     - 3
   * - func
     - slow
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 1
     - 1
   * - func
     - slow
     - hold
     - flat
     - 100
     - 100
     - 0
     - 0
     - 1
     - 1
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
     - 0
     - 100
     - 0
     - 3372
     - 0
   * - func
     - fast
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 1
     - 1
   * - func
     - fast
     - hold
     - flat
     - 100
     - 95
     - 5
     - 0
     - 558
     - 1
   * - shift
     - slow
     - setup
     - flow
     - 100
     - 100
     - 0
     - 0
     - 3
     - 3
   * - shift
     - slow
     - setup
     - flat
     - 100
     - 81
     - 19
     - 0
     - 17472
     - 3
   * - shift
     - slow
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 1
     - 1
   * - shift
     - slow
     - hold
     - flat
     - 100
     - 100
     - 0
     - 0
     - 1
     - 1
   * - shift
     - fast
     - setup
     - flow
     - 100
     - 100
     - 0
     - 0
     - 0
     - 0
   * - shift
     - fast
     - setup
     - flat
     - 100
     - 0
     - 100
     - 0
     - 19157
     - 0
   * - shift
     - fast
     - hold
     - flow
     - 100
     - 100
     - 0
     - 0
     - 1
     - 1
   * - shift
     - fast
     - hold
     - flat
     - 100
     - 95
     - 5
     - 0
     - 558
     - 1

Listed causes, with the endpoints that each covers:

- the lane's sign-off starts the path at its input port with the port budget, and flat at the top's own register through the top's wires; the budget is the lane's contract, the top's real arrivals are held to it by make instance-budgets (276)
