mutant-draws-1: draws 2 and 3 of the mutants check
===================================================

Sign-off judges the default draw of the mutants check, which passes at both
levels. We ran its draws 2 and 3 (``--seed 2`` and ``--seed 3``) at both
levels, first on commit 711bee5 and then, through ``make mutant-draws``, on
605370d, which adds three steps to the ``lanes`` run of the testbench. Each
draw had its own ``--out`` folder and four cores. The RTL did not change.

On 711bee5 draw 3 failed at both levels, and draw 2 passed with survivors
that had a port effect::

    FAIL  mutants      1 of 2 items passed, 212 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 94 (control): rtl/lane/jrx_syndrome.sv:54: 'wr_valid && (wr_word == 4'd0 || in_sequence)' stuck at 1, in the logic of u_lane3.u_fec.u_syndrome.run
    PASS  mutants      2 of 2 items passed, 194 s
            note: survivor 105 (control): rtl/lane/jrx_mb_align.sv:74: bit 2 of the value after 'hold <= FLIP_HOLD;' stuck at 0, in the logic of u_lane1.u_mb_align.hold

The first three lines are from the top's draw 3, the last two from its draw 2.
The lane's draw 2 left survivor 98, header lock after 56 valid headers.

Cause and fix
-------------

Three survivors changed the ports, but no run gave the input that shows it.
Lane 98 of draw 2 locks on 56 headers, and every run gives a lane far more
than 64 once ``sd_ready`` rises. Top 105 of draw 2 makes lane 1 look for the
pilot in stale bits after a block move, which matters only when those bits
hold a pilot pattern. Top 94 of draw 3 makes lane 3 also decode the
multiblock that completes multiblock lock, which matters only when that
multiblock carries an error.

The ``lanes`` run now drives ``sd_ready`` of every lane high at 31 edges out
of every 33 and reads ``STATUS`` at each edge of the pattern, and it enables
the mirrored lanes twice more with the sync-header stream forced around a
known first pilot, comparing lock bits, FEC counts and FEC events across the
lanes. Each of the three was then caught by ``lanes``. The faults made by
hand in copies of the RTL, and the guards of the new steps, were each seen to
fail first (*Zarasai-JRX testbench*, Mutants). The steps lengthen ``lanes``
from 54 us to 77 us of simulated time.

Results
-------

Caught of drawn, for all modules (bar 26 of 30) and control logic (bar 14 of
20).

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All, 711bee5
     - Control, 711bee5
     - All, 605370d
     - Control, 605370d
     - Verdict, 605370d
   * - ``jrx_lane``, draw 2
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 19 of 20
     - pass
   * - ``jrx_lane``, draw 3
     - 25 of 30
     - 17 of 20
     - 25 of 30
     - 17 of 20
     - fail, all modules
   * - ``jrx_top``, draw 2
     - 28 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
     - pass
   * - ``jrx_top``, draw 3
     - 25 of 30
     - 18 of 20
     - 25 of 30
     - 19 of 20
     - fail, all modules

The survivors and what became of them:

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Survivor
     - Change
     - Outcome
   * - lane, 2
     - 7
     - ``wr_slot`` without reset
     - no port change
   * - lane, 2
     - 90
     - ``word`` of multiblock alignment without reset
     - no port change
   * - lane, 2
     - 98
     - header lock after 56 valid headers
     - caught by ``lanes`` (short ``sd_ready`` windows)
   * - lane, 3
     - 0, 11, 26, 98, 99, 100
     - table clear without ``clear_valid``, priming slot bit, missing-pilot
       count in VERIFY, ``wrong`` kept on entering lock, FEC restart at
       words 1 to 15, ``stage1_failed`` inverted
     - no port change
   * - lane, 3
     - 2
     - count of valid header pairs 2 after a slip
     - port effect within the interface (the word from which a slip acts)
   * - lane, 3
     - 10
     - the multiblock before multiblock lock decoded, in every lane
     - open: the interface does not state which multiblocks a lane decodes
   * - top, 2
     - 15, 21
     - acknowledge synchronizer and register-reset synchronizer stages
       without reset
     - port effect within the interface's register-port timing
   * - top, 2
     - 95
     - lane 1's corrected count not saturating
     - caught by ``bench-saturation`` only
   * - top, 2
     - 105
     - no hold after lane 1's block move
     - caught by ``lanes`` (known first pilot)
   * - top, 3
     - 10, 22, 25
     - lane 3 ``wr_valid`` without reset, lane clocks stopped in core reset,
       lane 2 ``stage1_clean`` inverted
     - no port change
   * - top, 3
     - 17, 18
     - request synchronizer and register-reset synchronizer stages without
       reset
     - port effect within the interface's register-port timing
   * - top, 3
     - 94
     - lane 3 decodes the multiblock before multiblock lock
     - caught by ``lanes`` (FEC counts across lanes)
   * - top, 3
     - 104
     - bit 15 of lane 3's uncorrectable count lost at the increment
     - caught by ``bench-saturation`` only

The arguments for the survivors without a port effect, and for those whose
effect the interface allows, are in *Zarasai-JRX testbench*, Mutants.

The check's own times, and the whole ``make mutant-draws``:

.. list-table::
   :header-rows: 1

   * - Draw
     - 711bee5
     - 605370d
   * - ``jrx_lane``, draw 2
     - 68 s
     - 67 s
   * - ``jrx_lane``, draw 3
     - 129 s
     - 145 s
   * - ``jrx_top``, draw 2
     - 194 s
     - 196 s
   * - ``jrx_top``, draw 3
     - 212 s
     - 231 s
   * - all four, wall clock
     - 10 minutes 6 s, run one by one
     - 10 minutes 42 s

Also run on 605370d, to show that nothing else moved:

- the default draw, ``jrx_lane`` 30 of 30 and 20 of 20 in 44 s, ``jrx_top``
  28 of 30 and 20 of 20 in 118 s, with survivors 12 and 23 as before;
- ``signoff run ... --only lock,design,bench`` at both levels: design and bench
  pass, 16 and 15 items, in 13 s and 12 s, with a throughput of 68.267 Gb/s
  and a release latency of 6 cycles on every lane. The twelve runs took
  3.1 s of CPU time together. ``lock`` was not applicable, because the clone
  has no locked limits beside it.

What failed or was not checked
------------------------------

- Draw 3 stays under the all-modules bar at both levels, 25 of 30 against
  26, so ``make mutant-draws`` fails. At the top its five all-modules
  survivors change no port or move the register port only within the
  interface. At the lane, lane 10 would be caught by an absolute count in
  the new ``lanes`` steps if the interface stated that a lane decodes only
  the multiblocks that it receives after multiblock lock.
- Top 95 and 104 need 32,768 or more multiblocks, about 21 s of simulation,
  and are left to ``bench-saturation``. Its run passed on the unchanged
  design (42.7 s) and failed with each fault, in Verilator with the
  testbench of 711bee5. The target itself, in the four-state simulator, was
  not run.
- Coverage and the gate-level check were not run on 605370d. The new steps
  ran in the four-state simulator only in ``lanes``, on the unchanged design.
