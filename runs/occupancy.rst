occupancy-1: buffer occupancy in simulation and in proof
=========================================================

We measured the elastic buffer occupancy of every lane in the twelve
sign-off runs and proved its bound, on the RTL of 711bee5 with the checker
and proofs added. The argument and the bound (37 to 16E + 35 entries at the
top) are in *Zarasai-JRX testbench* (Buffer occupancy).

Sign-off bench
--------------

``signoff run signoff/jrx_top.toml --only lock,design,bench`` with the
checker in the bench files of ``designs/jrx_top.json`` failed its design
check on the bind::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/jrx_tb_occupancy.sv:89 bind jrx_lane
    PASS  bench        16 of 16 items passed, 13 s

Its bench check passed all twelve runs with the checker active, and took the
figures of ``workload`` (57, 54, 51 and 55 entries on lanes 0 to 3). We took
the checker out of the sign-off bench files again, and the same command then
gave ``PASS design 14 of 14`` and ``PASS bench 16 of 16``. The checker runs in
``make bench-occupancy`` instead.

Occupancy per run
-----------------

``make bench-occupancy JOBS=1`` ran the twelve runs in the four-state
simulator with the checker in every lane. All ended in ``BENCH PASS`` without
a checker error. The figures are the last ``FIGURE min_`` and ``max_``
lines of each lane, in entries.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - workload
     - 57
     - 54
     - 51
     - 55
   * - offsets
     - 44 to 45
     - 44
     - 44
     - 44
   * - fec
     - 43 to 47
     - 42 to 46
     - 41 to 45
     - 40 to 44
   * - window_e1
     - 49 to 51
     - 37 to 39
     - 43 to 45
     - 40 to 42
   * - window_e8
     - 124 to 163
     - 37 to 132
     - 84 to 123
     - 104 to 143
   * - core_reset
     - 43 to 47
     - 40 to 44
     - 42 to 46
     - 41 to 45
   * - reg_reset
     - 46
     - 45
     - 44
     - 46
   * - reset_cut
     - 45
     - 47
     - 46
     - 44
   * - realign
     - 42 to 66
     - 41 to 65
     - 40 to 64
     - 39 to 52
   * - remap
     - 53 to 67
     - 54 to 68
     - 52 to 66
     - 53 to 67
   * - lanes
     - 46
     - 44
     - 45
     - 43
   * - emb_error
     - 55
     - 54
     - 52
     - 53

``window_e8`` reaches 163 entries on lane 0, the bound at E = 8, and
``window_e1`` reaches 51, the bound at E = 1. Both window runs reach the
floor of 37 on lane 1. The bound is therefore tight at both ends, and the
largest occupancy of any run is 78 entries short of the 241 that raise
``EVENT.OVERRUN``. The same runs built in Verilator 5.046 gave the same
figures except ``realign`` (up to 72 on lane 0) and ``remap`` (one entry less
on each lane), where the two simulators draw different random placements.

Self-test of the checker
------------------------

Both runs must fail, and did, in both simulators::

    window_e8 +occupancy_limit=162:
    ERROR: .../tb/jrx_tb_occupancy.sv:81: lane 0 buffer occupancy 163 entries at 17584000, outside 37 to 162
    window_e1 +occupancy_floor=38:
    ERROR: .../tb/jrx_tb_occupancy.sv:81: lane 1 buffer occupancy 37 entries at 10144000, outside 38 to 51

Proofs
------

``make -j 4 formal-occupancy`` ended with ``formal-occupancy: every proof
passed and both self-tests failed as they must`` after 10 min 46 s (34 min
of processor time), with SymbiYosys 0.68 and the PDR engine of Yosys 0.69.

.. list-table::
   :header-rows: 1

   * - Proof
     - Verdict
     - Time (s)
   * - release_guarantee prove
     - PASS
     - 1
   * - release_guarantee self_test
     - FAIL as expected, step 10
     - 1
   * - lane_occupancy e1
     - PASS
     - 29
   * - lane_occupancy e2
     - PASS
     - 65
   * - lane_occupancy e3
     - PASS
     - 140
   * - lane_occupancy e4
     - PASS
     - 202
   * - lane_occupancy e5
     - PASS
     - 282
   * - lane_occupancy e6
     - PASS
     - 337
   * - lane_occupancy e7
     - PASS
     - 503
   * - lane_occupancy e8
     - PASS
     - 433
   * - lane_occupancy self_test
     - FAIL as expected, step 150
     - 78

The verdict lines::

    [lane_occupancy_e8] summary: engine_0 (abc pdr) returned PASS
    [lane_occupancy_e8] DONE (PASS, rc=0)
    [lane_occupancy_self_test] summary:   failed assertion jrx_lane._witness_.check_5180 at jrx_lane_occupancy_proof.sv:113.13-113.93 step 150
    [release_guarantee_self_test] summary:   failed assertion jrx_top._witness_.check_894 at jrx_release_guarantee_proof.sv:41.17-41.37 step 10

On the way there, the lane proof of the bound alone, without the start
lemmas, took 101 s at E = 1 and ran past 20 minutes at E = 8. With the lemmas
in the same assertion E = 8 took 13.6 minutes in a first run and 7.2 in the
recorded one. A lane proof with ``cfg_emb_len`` free, lemmas included, ran for
15 minutes without a verdict and was stopped. Adding the FEC pipeline's
timing as a further lemma did not speed up E = 8 and was dropped. k-induction
(yices, depth 20 and 40) failed its induction step on unreachable states and
was not pursued.

Not run
-------

- ``bench-xbar16`` and ``bench-saturation``, which now also run the checker.
- The sign-off gate-level, coverage and mutant checks, whose bench files are
  unchanged.
- A lane proof in which E changes.
