top-route-2: the top signed off
===============================

The first whole sign-off of top-route-1 failed two checks; the partition
had passed its own whole run (``SIGNOFF PASS jrx_lane``) on the same GDS::

    FAIL  ir           1 of 2 items passed, 285 s
            fail drop/VSS: 2.9758 % (at most 1.5), 35.7 mV at _20670_ (214.56, 956.633)
    FAIL  structure    5 of 6 items passed, 14 s
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[23], reg_wdata[29], reg_wdata[30] and 1 more

Every cell over 18 mV of ground drop sat in the lowest row above the
partitions (y = 956 um), most of them in the west half. In the DEF the strip's
TopMetal1 straps start at y = 963.27 um, 9.6 um above the partitions, whose
TopMetal1 obstruction they must clear, so that row's ground rail met the grid
only at the channel straps of channels 2 and 3 and at the east end. The rows
above a partition now start 12 um above it (``RAIL_CLEARANCE``). The unread
inputs are the address bits that the register port ignores and data bits
that no register field takes; they are listed under ``[[allow]]``.

The rebuilt top then failed slack at sign-off while the flow showed +0.7 ns::

    FAIL  slack        43 of 45 items passed, 71 s
            fail setup/func/slow_1p08V_125C: -0.12443 ns (at least 0), u_reg_port.hold_addr[10]$_DFFE_PP_/Q to u_reg_port.rd_hold[2]$_DFFE_PP_/D

The path is the register-port read crossing, bounded by
``set_max_delay 7.5 -ignore_clock_latency``. The flow's timer kept the
capture clock's 2.0 ns insertion in the bound, so repair saw 1.6 ns of credit
that sign-off does not give. In the flow's own mode the bound into core_clk is
now 5.5 ns; the sign-off modes keep 7.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Static drop, VSS / VDD
     - 2.98% / 0.94%
     - within 1.5% (0.94% worst)
   * - Sign-off setup, slow
     - +0.179 ns, then -0.124 ns after the row change
     - +0.026 ns
   * - Sign-off hold, fast
     - +0.068 ns
     - +0.083 ns
   * - Flat setup / hold
     - +0.673 / +0.032 ns
     - +0.571 / +0.047 ns
   * - Placed cells / area
     - 26,547 / 375,133 um2
     - 28,067 / 387,572 um2

``signoff run signoff/jrx_top.toml --record`` then gave
``SIGNOFF PASS jrx_top: 30 passed`` (runs/signoff/jrx_top.txt), with DRC and
LVS clean and the level check reading the partition's passing run. The worst
setup path is now the release controller's window check, ``u_release.phase``
to ``u_release.rel_run``, at +0.026 ns: the margin is thin and rests on the
sign-off extraction. Metal density fill was not inserted, and no check asks
for it.
