signoff-12: one make signoff from a clean checkout of cf6e5b0 (release 3.2)
===========================================================================

Release 3.2 mends one fault of ``jrx_reg_port``, which both tops share, and
lays both tops out again. The lane's RTL and layout are unchanged.

``rd_hold`` has no reset and loaded ``rd_data`` on the core side's access
term ``req_seen & ~ack_level``. Once the core has performed a read, both
flops are 1 and the term is 0. The synchronized core reset clears both
asynchronously, and where the reset tree reached ``ack_level`` before
``u_req_sync`` the term rose again until the reset reached ``u_req_sync``.
A ``core_clk`` edge in that gap loaded ``rd_hold`` with the register as the
reset leaves it. The register side still held the acknowledge in its
synchronizer and ``core_ready`` was still high, so ``reg_ack`` rose in the
window after the fall with the reset value, where *Zarasai-JRX interface*
(Resets, Core reset alone) asks for the value from before the reset. Before
release 3.1 such a read was performed again after the reset, which loaded
``rd_hold`` anew, so the window of 3.1 was what made the content at the
reset the read's result.

The access term is now ``req_seen & acc_armed``. ``acc_armed`` loads the
request's complement and the core reset clears it, so the reset's
assertion can end an access but never start one, in whatever order it
reaches the two. ``ack_level`` rises only with an access, so it never
stands for a read that ``rd_hold`` did not take. Outside a reset both terms
are equal cycle by cycle, so the access edge and every latency of the
interface are unchanged. The ``qualified`` crossing's reason for the
holding registers now states what keeps ``rd_hold`` stable at a core reset.

.. list-table::
   :header-rows: 1

   * - Test
     - Before (the port of e071adb)
     - After (cf6e5b0)
   * - ``make reg-port-bench``, ten runs, with 440 skew trials each
       (``u_req_sync`` reset 0.3 or 1 ns before or after the rest of the
       core side)
     - every run fails with 116 errors, among them 24 reads acknowledged at
       ``reg_clk`` edge 1 or 2 after the fall that return the reset value
       0x5A0FC3A5: ``read at skew 0.3 ns, u_req_sync late, with core_rst_n
       falling 0.1 ns before core_clk edge 4 of the request: acknowledged at
       reg_clk edge 2 after the fall, the read returned 5a0fc3a5, not
       e655cd53 from before the reset``
     - every run passes
   * - ``make reg-port-bench-selftest``, case ``reset_skew_access.patch``
     - (the case is this port)
     - all ten runs fail on the check above, as they must

The run
-------

``make signoff`` ran on a fresh clone of commit cf6e5b0 beside the locked
limits, with an empty ``build/``, and ended after 3,885 s (64.8 minutes)
with exit status 0. The mutant draws and survivor runs below ran beside it
on the development build, which made it about ten minutes longer than
signoff-11. It built the three levels, signed off all three with the
testbench at 6.667 ns, and ran the project's checks of both products, flat
timing at 6.667 and 7.5 ns, the benches at 7.5 ns and across the register
clock, the aim self-test, the register port's own bench and its self-test
on both cases, the partition's views against flat, the correlations,
``make formal-power`` and the derivative's power at both grades. Every part
passed. The report lines are in runs/signoff/, the figures in
runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS jrx_top_l2: 31 passed; not applicable: frozen, rebuilt, record
    aimed-phases: every case aimed at every period, 264 runs passed          (full link)
    aimed-phases: every case aimed at every period, 264 runs passed          (derivative)
    reg-port-bench: 10 runs passed
    reg-port-bench-selftest: 10 runs failed on the port of async_core_ready with 'changed at .* between reg_clk edges', as they must
    reg-port-bench-selftest: 10 runs failed on the port of reset_skew_access with 'u_req_sync late, .*: acknowledged at reg_clk edge [1-3] after the fall, the read returned', as they must
    l2-bench-133: 34.133 Gb/s at 7.5 ns against the limit of 34.13
    formal-power: 4 proofs passed and 4 self-tests failed as they must

The routed DEFs of the run equal those of the development build::

    5415ab07...  build/jrx_lane/final/jrx_lane.def     (release 2.2's)
    2d138a2f...  build/jrx_top/final/jrx_top.def
    6646c458...  build/jrx_top_l2/final/jrx_top_l2.def

No ECO or metal-change script was part of the 3.1 build, so none had to be
taken out of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane
     - jrx_top (3.1)
     - jrx_top_l2 (3.1)
   * - Setup slack, slow, max RC, func / shift (ns)
     - +0.012 / +17.979
     - +0.066 / +1.676 (+0.077 / +2.030)
     - +0.200 / +2.145 (+0.172 / +2.267)
   * - Hold slack, fast, min RC (ns)
     - +0.049
     - +0.112 (+0.089)
     - +0.109 (+0.103)
   * - Port registers from the mean (ps)
     - 423
     - 50 (42)
     - 48 (72)
   * - Static IR drop
     - 0.24%
     - 0.88% (0.88%)
     - 0.88% (0.88%)
   * - Power at the workload, 6.667 ns (mW)
     - 37.546
     - 189.28 (189.84)
     - 88.56 (88.63)
   * - Synthesized / routed cells
     - 8,343 / 10,906
     - 21,612 / 29,156 (21,600 / 29,692)
     - 6,768 / 10,346 (6,825 / 10,389)
   * - Standard-cell area (um2)
     - 204,866
     - 405,908 (409,869)
     - 154,917 (155,211)
   * - Throughput, release latency, spread
     - 76.796 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
     - 38.398 Gb/s, 6, 0
   * - Lines, branches
     - 434 of 434, 170 of 170
     - 727 of 727, 289 of 290 (722, 287 of 288)
     - 729 of 729, 290 of 291 (724, 288 of 289)
   * - Mutants, default draw
     - 30/30, 18/20
     - 28/30, 19/20 (the same)
     - 29/30, 18/20 (the same)
   * - Faults that the bench must fail
     - none listed
     - 5 of 5
     - 8 of 8

The full link's worst setup is again the SerDes input ``lane1_sd_data[10]``
into lane 1, +0.066 ns against 3.1's +0.077 ns. The partitions' clock pins
came out between -76 and +17 ps of the top's mean (3.1: -61 to +27 ps), and
lane 1, the earliest, captures its SerDes inputs that much sooner. The flow's
final report gave -0.079 ns on the same inputs (3.1: -0.075 ns), for the
cause that signoff-11 gives. In shift mode the register-port read crossing
(``hold_addr[10]`` to ``rd_hold[27]``) sets +1.676 ns against +2.030 ns,
with the bound of one core period unchanged. The derivative's worst setup
is ``lane0_sd_data[10]``, +0.200 ns against +0.172 ns. The top's own cells
take 39.10 mW at 150 MHz (3.1: 39.66), 0.56 mW less, in the combinational
cells (23.76 against 24.14 mW) and the clock tree (4.26 against 4.50 mW).
The new flop adds one register to each top.

The project's checks gave:

- Flat timing at 6.667 ns: setup +0.074 ns and hold +0.049 ns on both
  products, set inside the lanes; at 7.5 ns +0.907 ns and +0.049 ns; both
  modes, both corners. These equal 3.1's.
- Budgets in all four instances of the full link, smallest margin
  +0.128 ns (3.1: +0.124), lane output loads at most 15.43 fF (16.02); in
  both of the derivative, +0.073 ns (+0.055) and 14.06 fF (14.93); the
  self-tests failing as they must.
- Views against flat never kinder and at most 0.006 ns more pessimistic on
  both products.
- Partition clocks -76 to +17 ps (full link) and +43 to +79 ps (derivative)
  from the top's mean, limit 133 ps; channels of 39.84 um.
- Scan shift through 20 chains of the top and 4 of the partition, and
  through the derivative's 11 chains in 612 shift cycles; the four-state
  checks passing.
- Correlation within 3 ps at the lane, 17 ps at the full link and 16 ps at
  the derivative without a listed cause.
- ``bench-133`` at 68.267 Gb/s and ``l2-bench-133`` at 34.133 Gb/s, latency
  6, spread 0.
- The derivative's power at 150 / 133.33 MHz: 88.557 / 81.281 mW, its own
  cells 13.465 / 12.256 mW (``make l2-power``). The full link's own cells
  at 133.33 MHz (``-D grade=133 -D period=7.5`` on the development build,
  whose DEF is the same): 35.334 mW, 173.39 mW with its four lanes.

Mutants and survivors
---------------------

``make mutant-draws`` and ``make l2-mutant-draws`` on cf6e5b0, and
``make survivor-phases`` and ``make l2-survivor-phases`` after them, ran on
the development build. Every draw gives the same counts and the same
survivors as on e071adb:

.. list-table:: Mutant draws on cf6e5b0
   :header-rows: 1

   * - Draw
     - jrx_lane
     - jrx_top
     - jrx_top_l2
   * - default
     - 30/30, 18/20
     - 28/30, 19/20
     - 29/30, 18/20
   * - 2
     - 28/30, 19/20
     - 29/30, 19/20
     - 28/30, 19/20
   * - 3
     - 25/30, 17/20 (under the bar of 26)
     - 25/30, 19/20 (under the bar)
     - 28/30, 19/20

The survivor runs catch top draw 3's 31 in 12 runs, first in ``fec`` at
7.5 ns with ``reg_clk`` nominal, and none of the other 23 survivors of the
full link or 9 of the derivative, as on e071adb.

Hand-off
--------

On the release build, ``make handoff`` and ``make handoff-flat`` passed at
both grades (``SPEED_GRADE=133`` for the second of each), about 16 minutes
in all. The hand-off SDC of every level times every mode and corner as the
project's SDC does (largest difference 0.0000 ns in all 36 comparisons),
and flat timing from the hand-off alone gave the figures above for both
products: +0.074 ns setup and +0.049 ns hold at 6.667 ns, and +0.907 ns
and +0.049 ns at 7.5 ns.

What was not tested
-------------------

The skew trials move only ``u_req_sync`` against the rest of the port's
core side and the register model, and keep both arrivals at least 0.1 ns
from a ``core_clk`` edge. A read whose access edge falls between the
reset's arrival at the read register and its arrival at the port's flops
can still take the reset value, and the acknowledge level then rises for
less than that skew. A reset that reaches ``u_req_sync`` or ``acc_armed``
at the access edge itself can leave the load enable metastable. Neither
case is modelled. Both are listed as weaknesses in the README.
