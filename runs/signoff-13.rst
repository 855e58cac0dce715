signoff-13: one make signoff from a clean checkout of 30b7684 (release 3.3)
===========================================================================

Release 3.3 mends one more case in ``jrx_reg_port``, which both tops share,
and lays both tops out again. The lane's RTL and layout are unchanged.

The core side decided at one ``core_clk`` edge both to load ``rd_hold`` and
to raise ``ack_level``. The core reset's assertion reaches the register that
is read and the port's own flops at different times, so an access edge
between the two arrivals loaded ``rd_hold`` from a register already in reset
while ``ack_level`` still rose, for the rest of the skew. A ``reg_clk`` edge
inside that pulse, with the register side's view of ``core_rst_n`` not yet
low, gave ``reg_ack`` at the third edge after the fall with the reset value,
where *Zarasai-JRX interface* (Resets, Core reset alone) asks for the value
from before the reset or for the transfer to be performed after it.

``ack_level`` now rises one edge after the access, from a new flop
``acc_done``, and only if the reset has reached neither ``acc_done`` nor
``ack_level`` by then. No core flop sees the reset before the output of
``u_core_reset`` falls, and the reset tree reaches both flops within one
period of it, so an access that read a register in reset is never
acknowledged. The bound is measured on both routed tops at both corners by
``make reset-reach`` and ``make l2-reset-reach`` (one period less 0.5 ns).
The access edge is unchanged, and ``reg_ack`` comes at most one
``core_clk`` cycle later, 5 ``reg_clk`` plus 5 ``core_clk`` cycles against
the interface's 6 plus 4.

.. list-table::
   :header-rows: 1

   * - Test
     - Before (the port of cf6e5b0)
     - After (30b7684)
   * - ``make reg-port-bench``, ten runs, with 392 register skew trials
       each (the register model's reset 0.3 or 1 ns before or after the
       port's flops, the fall 0.05 to 0.2 ns before or after the access
       edge, the first ``reg_clk`` edge 0.02 to 1.17 ns after it)
     - every run fails with 104 errors, among them 26 reads acknowledged at
       ``reg_clk`` edge 3 after the fall with the reset value:
       ``read with the register reset 0.3 ns early, core_rst_n falling 0.20
       ns before the access edge, reg_clk edge 0.02 ns after it,
       core_rst_in_n 0.38 ns late: acknowledged at reg_clk edge 3 after the
       fall, the read returned 5a0fc3a5, not 78343bf3 from before the
       reset``
     - every run passes; every register skew trial is performed again after
       the reset and acknowledged from edge 4 on
   * - ``make reg-port-bench-selftest``, case ``ack_at_access.patch``
     - (the case is this port)
     - all ten runs fail on the check above, as they must

The later acknowledge made the derivative's ``remap`` step miss its own
plan at 6.667 ns with ``reg_phase`` 5 to 7: the step required its shadow
write to be acknowledged two edges before the output boundary. The step
now places each access by the interface's access edge, checked at the
``reg_clk`` edge that samples the request (``doc/verification.rst``, Commit
while running), and ``bench-phases`` and ``l2-bench-phases`` pass all 264
runs each.

Layout
------

The first layout of the new RTL gave the top's own cells 40.47 mW, over the
190 mW target with the four lanes. The synthesized netlist had changed well
beyond the port (the crossbar's logic mapped differently, and the register
side's holding registers went behind seven ``reg_clk`` gates, as in release
2.2), and the placer left converter 6's bit 1 register 500 um west of its
pin among converter 4's registers, in the one band of converter registers
along the north edge. The gate of converter 6 was then copied six times to
reach it, and the core tree grew by 26 buffers (+0.69 mW in the tree).
Each converter's registers now take a band under their own pins, and the
gates are copied 14 times, as in 3.2. The port clock gate step also had to
take one of ``reg_clk``'s eight tree buffers behind its buffer beside the
one gate that the tree builder left on the port's net.

.. list-table::
   :header-rows: 1

   * - Figure, jrx_top
     - first layout
     - with the converter bands (3.3)
   * - Gate copies, core tree buffers
     - 20, 417
     - 14, 394
   * - Own cells' power (mW): clock tree / sequential / combinational
     - 4.92 / 11.03 / 24.52
     - 4.28 / 11.01 / 24.41
   * - Own cells' power (mW)
     - 40.47
     - 39.71

The run
-------

``make signoff`` ran on a fresh clone of commit 30b7684 beside the locked
limits, with an empty ``build/``, and ended after 4,414 s (73.6 minutes)
with exit status 0; the mutant draws and survivor runs below ran beside it
on the development build. It built the three levels, signed off all three
with the testbench at 6.667 ns, and ran the project's checks of both
products, the reset reach among them. Every part passed. The report lines
are in runs/signoff/, the figures in runs/signoff.csv::

    SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS jrx_top_l2: 31 passed; not applicable: frozen, rebuilt, record
    reset reach slow u_reg_port.acc_done  2.615 ns after u_core_reset's output, limit 6.167 ns   (full link)
    reset reach slow u_reg_port.ack_level 2.873 ns after u_core_reset's output, limit 6.167 ns   (full link)
    reset reach slow u_reg_port.ack_level 1.170 ns after u_core_reset's output, limit 6.167 ns   (derivative)
    aimed-phases: every case aimed at every period, 264 runs passed          (both products)
    reg-port-bench: 10 runs passed
    reg-port-bench-selftest: 10 runs failed on the port of ack_at_access with 'register reset [0-9.]* ns early, .*: acknowledged at reg_clk edge [1-3] after the fall, the read returned', as they must
    l2-bench-133: 34.133 Gb/s at 7.5 ns against the limit of 34.13
    formal-power: 4 proofs passed and 4 self-tests failed as they must

The routed DEFs of the run equal those of the development build::

    5415ab07...  build/jrx_lane/final/jrx_lane.def     (release 2.2's)
    186ab398...  build/jrx_top/final/jrx_top.def
    e1364c2d...  build/jrx_top_l2/final/jrx_top_l2.def

No ECO or metal-change script was part of the 3.2 build, so none had to be
taken out of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - jrx_lane
     - jrx_top (3.2)
     - jrx_top_l2 (3.2)
   * - Setup slack, slow, max RC, func / shift (ns)
     - +0.012 / +17.979
     - +0.085 / +1.239 (+0.066 / +1.676)
     - +0.224 / +2.268 (+0.200 / +2.145)
   * - Hold slack, fast, min RC (ns)
     - +0.049
     - +0.111 (+0.112)
     - +0.064 (+0.109)
   * - Port registers from the mean (ps)
     - 423
     - 133 on ``reg_clk``, 69 on ``core_clk`` (50)
     - 82 (48)
   * - Static IR drop
     - 0.24%
     - 0.88% (0.88%)
     - 0.88% (0.88%)
   * - Workload (us)
     - 51.44 (49.92)
     - 51.44 (49.92)
     - 55.70 (53.32)
   * - Power at the workload, 6.667 ns (mW)
     - 36.580 (37.546)
     - 186.03 (189.28)
     - 86.47 (88.56)
   * - Energy of the workload (nJ)
     - 1,881.8 (1,874.4)
     - 9,570.0 (9,449.6)
     - 4,816.7 (4,722.2)
   * - Synthesized / routed cells
     - 8,343 / 10,906
     - 21,527 / 29,293 (21,612 / 29,156)
     - 6,804 / 10,259 (6,768 / 10,346)
   * - Standard-cell area (um2)
     - 204,866
     - 407,394 (405,908)
     - 154,591 (154,917)
   * - Throughput, release latency, spread
     - 76.796 Gb/s, 6, 0
     - 76.796 Gb/s, 6, 0
     - 38.398 Gb/s, 6, 0
   * - Lines, branches
     - 434 of 434, 170 of 170
     - 729 of 729, 289 of 290 (727, 289 of 290)
     - 731 of 731, 290 of 291 (729, 290 of 291)
   * - Mutants, default draw
     - 30/30, 18/20
     - 28/30, 19/20 (the same)
     - 29/30, 18/20 (the same)

The workload's register set-up is acknowledged up to one ``reg_clk`` cycle
later per access, so the workload runs 1.52 us (3.0%) longer than on 3.2,
and every level's average power falls with it. The lane's layout is 2.2's,
and its energy over the workload rose only 0.4%, while its average fell from
37.546 to 36.580 mW. The full link's energy rose 1.3% and its average fell
to 186.03 mW against the 190 mW target. Spread over 3.2's workload length,
the same energy would average 191.7 mW; that bound counts the longer
set-up as if it took no energy, so it overstates the like-for-like figure,
which this run does not give. The top's own cells take 4.6% more energy
than in 3.2, most of it in the crossbar's trunk buffers, whose nets carry
4.9% more capacitance at the same placed length (1,624,930 against
1,624,344 um of half-perimeter), so the router's detours are longer.

The full link's worst setup is the SerDes input ``lane0_sd_data[10]`` into
lane 0, +0.085 ns. Its hold is a scan hop between two bits of station 3
(+0.111 ns), and the register side's port registers sit 133 ps after the
``reg_clk`` mean, behind the new gates. The derivative's hold is a scan hop
between two converter registers (+0.064 ns). The full link's core reset
synchronizer is placed by the placer again, its stages 340 um apart and
1.8 and 2.2 mm east of ``core_rst_n``, and the reset reaches its second stage
in 2.15 ns, +4.32 ns against its one-period bound (the flow's final
shift-mode report).

The project's checks gave:

- Flat timing at 6.667 ns: setup +0.074 ns and hold +0.049 ns on both
  products, set inside the lanes; at 7.5 ns +0.907 ns and +0.049 ns; both
  modes, both corners. These equal 3.2's.
- Budgets in all four instances of the full link, smallest margin
  +0.118 ns (3.2: +0.128), lane output loads at most 16.44 fF (15.43); in
  both of the derivative, +0.054 ns (+0.073) and 14.24 fF (14.06); the
  self-tests failing as they must.
- Views against flat never kinder and at most 0.006 ns more pessimistic on
  both products.
- Partition clocks -65 to +16 ps (full link) and +34 to +78 ps (derivative)
  from the top's mean, limit 133 ps; channels of 39.84 um.
- Reset reach: full link 2.615 / 2.873 ns at the slow corner and 1.093 /
  1.201 ns at the fast corner for ``acc_done`` / ``ack_level``, derivative
  1.170 and 0.468 ns for both, against 6.167 ns; each self-test failing
  at both flops and corners.
- Scan shift through 20 chains of the top and 4 of the partition, and
  through the derivative's 11 chains; the four-state checks passing.
- Correlation within 3 ps at the lane, 17 ps at the full link and 17 ps at
  the derivative without a listed cause.
- ``bench-133`` at 68.267 Gb/s and ``l2-bench-133`` at 34.133 Gb/s, latency
  6, spread 0.
- The derivative's power at 150 / 133.33 MHz: 86.470 / 77.956 mW, its own
  cells 13.310 / 11.963 mW (``make l2-power``). The full link's own cells
  at 133.33 MHz (``-D grade=133 -D period=7.5`` on the development build,
  whose DEF is the same): 35.346 mW, 167.33 mW with its four lanes at
  32.997 mW.

Mutants and survivors
---------------------

``make mutant-draws`` and ``make l2-mutant-draws`` on 30b7684, and
``make survivor-phases`` and ``make l2-survivor-phases`` after them, ran on
the development build:

.. list-table:: Mutant draws on 30b7684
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
     - 26/30, 19/20 (3.2: 25/30)
     - 28/30, 19/20

The top's draw 3 survivor 31 (a bit of the decoder's pattern flag stuck at
1) is now caught in ``fec`` at 6.667 ns, so the top's draw 3 meets the bar.
The survivor runs catch the lane's draw 2 survivor 0 in one run (``remap``
at 6.667 ns, ``reg_clk`` 500 ppm slow) and none of the other 22 survivors
of the full link or 9 of the derivative.

The ``tool:`` row of the mutants model was tried again with
``jrx_reset_sync`` taken off the top's keep list: with no mutant on,
``window_e8`` fails with 15 errors, the first ``dac_valid is not low
during core reset``, as before.

Hand-off
--------

On the release build, ``make handoff`` and ``make handoff-flat`` passed at
both grades (``SPEED_GRADE=133`` for the second of each). The hand-off SDC
of every level times every mode and corner as the project's SDC does
(largest difference 0.0000 ns in all 36 comparisons), and flat timing from
the hand-off alone gave the figures above for both products: +0.074 ns
setup and +0.049 ns hold at 6.667 ns, and +0.907 ns and +0.049 ns at
7.5 ns.

What was not tested
-------------------

The register skew trials move either ``u_req_sync`` or the register model
against the rest of the port, never both, and never ``ack_level``,
``acc_armed`` and ``acc_done`` against each other. No flop is made
metastable. None of the register skew trials is acknowledged in the window
on the new port, so their check of the value from before the reset runs
only on the case ports. The reset reach check measures the assertion's
latest arrival at the two flops against the synchronizer's output; it does
not measure the registers that the port reads, which the design holds to
no earlier arrival than that output by construction.
