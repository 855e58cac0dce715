mutant-draws-2: survivors of the default draw and draw 3 proved or left open
=============================================================================

We ran the sign-off mutants check on 066cb96, the RTL with
``EVENT.SYSREF_SEEN``, for the default draw and draw 3 (``--seed 3``) at both
levels, each with four cores and its own ``--out`` folder. The draw did not
move with the new register, and neither did the survivors::

    PASS  mutants      2 of 2 items passed, 128 s
            note: survivor 12 (all): rtl/lane/jrx_fec.sv:33: u_lane3.u_fec.u_decoder.restart_valid stuck at 1
            note: survivor 23 (all): rtl/top/jrx_top.sv:130: '~core_rst_sync_n' stuck at 1 in 'lane_en | {4{~core_rst_sync_n}}', ...
    FAIL  mutants      1 of 2 items passed, 246 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside); ...
    FAIL  mutants      1 of 2 items passed, 136 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); ...

The first block is the top's default draw, the second the top's draw 3 and
the third the lane's draw 3. The lane's default draw caught 30 of 30 and 20
of 20 in 48 s.

Cause and fix
-------------

No survivor of these draws is a miss of the testbench against the
specification. Eleven change no port in functional mode, four move a port only
in ways that *Zarasai-JRX interface* allows or leaves open, and top 104 acts
only at counts that ``bench-saturation`` reaches. An argument no longer
closes a survivor, so we wrote proofs instead of tests. ``make
formal-mutants`` compares each mutant, given as a patch in
``tests/cases/mutants``, with the design:

- lane 26 and 98 by miters of ``jrx_mb_align`` and ``jrx_emb_lock`` with
  every input free;
- top 25 and lane 100 by the burst decoder under the spacing of
  ``syndrome_valid``, which the syndrome unit is proved to keep;
- top 12 and lane 0 and 99 by ``jrx_fec`` and ``jrx_descrambler`` under three
  facts about the lane's writes and released reads, which the new lane proof
  ``jrx_lane_mask`` proves with E free under the release rule. It also needs
  the lane not to be released within two cycles of its reset, which the top
  proof ``jrx_release_guarantee`` now proves as well, and it takes the
  occupancy bound and lemmas as proved by the occupancy proof with E free.

The first FEC harness shared one syndrome unit between design and mutant by
reconnecting nets after flattening. That left two drivers on the shared
nets, which the AIGER path did not report, so its two passes meant nothing.
The harness now keeps both units and proves them equal beside the outputs.

The top's release guarantee holds in functional mode only. In shift mode a
disabled lane runs and takes the release level of the others unchecked.
``make formal-release-shift`` finds this at step 6, so 12, 0 and 99 stay
open in shift mode. Top 23, 22 and 10 and lane 11 keep their written
arguments without a proof. For top 22 we tried ``jrx_lane_flush``, two uncut
lanes from independent states after two edges of reset, and it ran out of
its hour.

``jrx_lane_mask`` with the occupancy lemmas to prove in the same run ran out
of its hour at E free, after passing at E = 1 in 150 s and at E = 2 in
333 s. Taking the lemmas as assumptions, the run passed in 17 min 37 s. The
occupancy proof of *occupancy-1* with ``cfg_emb_len`` free, stopped after 15
minutes there, passed in 32 min 26 s, and is now its task ``free``.

We also ran ``saturation`` in the sign-off's own build of draw 3 with
``+signoff_mutant=104``. It failed as it did on the copy made by hand::

    ERROR at 7871163.300 ns: one below saturation, FEC_COUNT 3: register 03c reads 7ffe0000, expected fffe0000 under mask ffffffff
    BENCH FAIL: 5 errors in test saturation

The run took 23 s. Without the mutant the same build passed it, in 14 s of
processor time.

Results
-------

Caught of drawn, all modules against the bar of 26 and control logic against
14. The testbench did not change, so the sign-off figures are those of the
runs above. The last column counts the survivors that each draw leaves open
after the proofs, in functional mode and in shift mode.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - Survivors
     - Closed by proof or test
     - Open, functional / shift
   * - ``jrx_top``, default
     - 28 of 30
     - 20 of 20
     - 12, 23
     - 12 in functional mode
     - 1 / 2
   * - ``jrx_top``, draw 3
     - 25 of 30
     - 19 of 20
     - 10, 17, 18, 22, 25, 104
     - 25 by proof, 104 by ``bench-saturation``
     - 4 / 4
   * - ``jrx_lane``, default
     - 30 of 30
     - 20 of 20
     -
     -
     - 0 / 0
   * - ``jrx_lane``, draw 3
     - 25 of 30
     - 17 of 20
     - 0, 2, 10, 11, 26, 98, 99, 100
     - 26, 98, 100 by proof, 0 in functional mode
     - 4 / 5

The proofs, each run by its make target on the files of the commits that
added them (the long ones in parallel, four at a time):

.. list-table::
   :header-rows: 1

   * - Proof
     - Verdict
     - Time (s)
   * - ``lane_draw3_26``, ``lane_draw3_98``
     - PASS, PASS
     - under 1 each
   * - ``top_draw3_25``, ``lane_draw3_100``, ``syndrome_spacing``
     - PASS, PASS, PASS
     - 20, 23, under 1
   * - ``top_default_12``, ``lane_draw3_0``, ``lane_draw3_99``
     - PASS, PASS, PASS
     - 108, 126, 140
   * - ``lane_mask`` ``free`` and ``pair``
     - PASS, TIMEOUT
     - 1,057, 5,401
   * - ``lane_occupancy`` ``free``
     - PASS
     - 1,946 (2,420 again from its make target)
   * - ``lane_flush`` ``prove``
     - TIMEOUT
     - 3,601
   * - ``release_guarantee`` ``prove``
     - PASS
     - 1
   * - every self-test of the target
     - FAIL as expected
     - 1 to 71


The check's own times, on four cores:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Time
   * - ``jrx_top``, default
     - 128 s
   * - ``jrx_top``, draw 3
     - 246 s
   * - ``jrx_lane``, default
     - 48 s
   * - ``jrx_lane``, draw 3
     - 136 s

What failed or was not checked
------------------------------

- Draw 3 stays under the all-modules bar at both levels, so ``make
  mutant-draws`` still fails. The sign-off counts a survivor as caught only
  by a run, so the proofs do not move its figures.
- Top 23 of the default draw, top 10 and 22 of draw 3 and lane 11 of draw 3
  have no proof. ``formal-lane-flush`` timed out, and its self-test was
  stopped after 15 minutes without a verdict, so the flush harness was not
  seen to fail either. Top 17 and 18 and lane 2 and 10 of draw 3 differ at
  the ports within what the interface allows or leaves open.
- Lane 99 stays open: its harness passed, but ``lane_mask`` task ``pair``
  ran out of its 90 minutes. Top 12 and lane 0 are proved in functional mode
  only.
  ``formal-release-shift`` fails, as recorded above.
- Draw 2 was not run again, and neither were ``make mutant-draws`` as a
  whole, the bench, coverage or the gate-level check. No file that they read
  changed. ``make formal-mutants`` was not run as one command, and
  ``formal-occupancy`` was not run again after ``jrx_release_guarantee``
  gained its reset check, beyond the three release tasks.
- The testbench is unchanged, so the bench's run time in CI is unchanged.
