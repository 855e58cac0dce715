# Zarasai-JRX

Zarasai-JRX is the JESD204C receive link and transport layer of an
8-channel, 16-bit RF DAC in IHP SG13G2. Four 17.6 Gb/s lanes arrive from
their SerDes as two 66-bit blocks per 133.33 MHz cycle (19.8 Gb/s lanes at
the 150 MHz speed grade of the same die). Each lane partition
(`jrx_lane`, hardened once and placed four times) locks to the sync headers,
aligns multiblocks, corrects bursts with the (2074,2048) FEC code, buffers
512 blocks in four two-port SRAMs and descrambles. The top (`jrx_top`)
captures SYSREF, releases all lanes on one cycle, maps 32 lane slots to the
converters through a registered crossbar and drives a 512-bit sample bus with
valid every cycle. A 50 MHz request/acknowledge port reaches the registers.

![The routed top: four lane partitions along the south edge, the top logic in the strip above](doc/images/jrx_top_routed.png)

**Status: release 2.1 = commit b6c84fd, the testbench at both speed grades
and across the register clock's phase, on the layout of release 2.0
(aaad57c), which it leaves unchanged, signed off: one `make signoff` from a
clean checkout of b6c84fd gave SIGNOFF PASS for `jrx_lane` (29 checks) and
`jrx_top` (31) with the testbench at 6.667 ns, every project check passing,
the bench at 7.5 ns and across the register clock passing, in 29.5 minutes,
with routed DEFs byte-equal to 2.0's (runs/signoff-8.rst). The figures below
come from that run; the mutant draws and survivor runs from the development
runs on 33a8fc6 (runs/bench-phases-1.rst).**
Release 2.0 closes `core_clk` at 150 MHz (6.667 ns, lanes at 19.8 Gb/s, bus
at 76.8 Gb/s), and the same layout serves the specification's 133.33 MHz
grade: flat timing passes at both periods. `SPEED_GRADE` (150, the default,
or 133) picks the period that a timer checks; the flow always closes at
150 MHz (`doc/spec.rst`, Speed grades). Release 2.1 changes only the
testbench: sign-off runs it at 6.667 ns, `make signoff` runs it again at
7.5 ns and across eight phases and a 500 ppm offset of `reg_clk` at both
periods, and it found no fault in the RTL. No RTL, constraint, flow script,
budget, margin, outline, pin or limit changed. Three items outside the
sign-off stay open (below). The verdict lines are in `runs/signoff/`,
written by `make signoff`, and the figures in `runs/signoff.csv`. The design
tools are described in `tools/README.rst`.

| Target (specification) | Limit | 2.1 (b6c84fd), layout of 2.0, 6.667 ns | Source |
|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s (76.8 Gb/s at 150 MHz) | 76.796 Gb/s at 6.667 ns, 68.267 Gb/s at 7.5 ns | sign-off bench, `workload`; `make bench-133` |
| Release latency | at most 7 cycles, equal on every lane | 6 on every lane, spread 0, at both periods | sign-off bench, `doc/integration.rst` |
| Latency change across resets and realignment | 0 cycles | 0 | sign-off goal |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | lane +0.095 ns, top +0.183 ns | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | lane +0.061 ns, top +0.094 ns | sign-off slack |
| Flat timing at 6.667 ns, both corners and modes | at least 0 | setup +0.183 ns, hold +0.082 ns | `make flat-timing` |
| Flat timing at 7.5 ns, both corners and modes | at least 0 | setup +1.016 ns, hold +0.082 ns | `make flat-timing SPEED_GRADE=133` |
| Flow and flat timing against sign-off, 100 worst setup and hold endpoints, both modes and corners | within 20 ps or a listed cause (project check) | lane 3 ps, top 17 ps | `make correlation` |
| Partition views against flat, every path, four instances | never kinder, at most 30 ps more pessimistic (project check) | never kinder, at most 0.004 ns more pessimistic | `make model-vs-flat` |
| Partition port cells | one cell within 30 um of every port but the clock (project check) | 288 ports, farthest 20.5 um | `make partition-checks` |
| Partition budgets in all four instances | every pin | pass at 6.667 ns, smallest margin +0.103 ns; lane output loads at most 17.0 of 20 fF | `make instance-budgets` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 84 ps, top 46 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period (133 ps at 6.667 ns) | -58 to +40 ps | `make partition-checks` |
| Partition utilization | at most 52% | 51.22% (50.83% without spare cells) | `make partition-checks` |
| Partition cells and standard-cell area | | 11,389 cells, 205,591 um2 | sign-off size, `make area-report` |
| Top cells and standard-cell area | | 29,067 cells, 407,055 um2 | sign-off size |
| Outline goals | lane 826,000 um2, top 4,762,000 um2 | 887.04 x 929.88 um, 3,728.16 x 1,273.86 um | sign-off goals |
| Channels between partitions | at most 40 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.23%, top 0.89% | sign-off ir |
| Global route before detailed routing | no edge over the adjusted capacity | 0 at both levels | flow's global-route check |
| Scan shift through every chain | every chain, every register but the spares on one | 20 chains at the top, 4 in the partition | `make checks` |
| No unknown control output after reset | none | none, RTL and lane netlist | `make checks` |
| Power at the workload, lane / top | | 41.869 / 209.80 mW at 150 MHz; 38.488 / about 192.1 mW at 133.33 MHz (2.0's run) | sign-off power; `-D grade=133 -D period=7.5` |

The top's power at 133.33 MHz is its own cells timed at that clock
(38.14 mW) with each partition at its own 133.33 MHz figure, since the
sign-off counts each partition with the power of the partition's last whole
run, which is the 150 MHz one.

The testbench, 2.0 against 2.1 (runs/bench-phases-1.rst):

| Bench figure | 2.0, bench at 7.5 ns | 2.0, bench at 6.667 ns | 2.1 at 6.667 ns (sign-off, signoff-8) | 2.1 at 7.5 ns (`make bench-133`, signoff-8) |
|---|---|---|---|---|
| Runs passing | 12 of 12 | 10 of 12 (`realign`, `remap` failed on their own scheduling) | 12 of 12 | 12 of 12 |
| Throughput, `workload` | 68.267 Gb/s | 76.785 Gb/s (clock rounded to 6.668 ns) | 76.796 Gb/s | 68.267 Gb/s |
| Release latency, lane spread | 6, 0 | 6, 0 in the ten runs | 6, 0 | 6, 0 |
| Line and branch coverage, lane / top | 100% / 100% | not run | 100% / 100% | 100% / 100% |
| Mutants, default draw, lane; top | 30/30, 20/20; 28/30, 20/20 | not run | 30/30, 20/20; 28/30, 20/20 | not run (the sign-off's draw runs at 6.667 ns) |
| Mutant draws 2 and 3, lane; top | 29/30, 25/30; 28/30, 25/30 | not run | 29/30, 25/30; 28/30, 25/30 | not run |
| `reg_clk` clockings, runs passing (`make bench-phases`) | one phase | one phase | 132 of 132: nominal, 8 phases, +-500 ppm | 132 of 132 |

What changed in the bench, and why:

- The aimed register requests of `fec`, `realign`, `remap` and `lanes` are
  planned from the recorded edge times of both clocks, so they hold at any
  period and phase, and each is checked against the edge that actually
  sampled it (`make bench-aim-selftest` shows the check failing when every
  request is raised a `reg_clk` cycle late).
- Each clock runs in whole-picosecond half periods, so 6.667 ns is exact;
  `+reg_phase` and `+reg_ppm` move `reg_clk`.
- With the bench at 6.667 ns, the top's mutant draw 2 lost 9 and 105, which
  2.0 caught at 7.5 ns. `emb_error` now puts an extra EoEMB in every other
  extended multiblock right after lock, and the known first pilot of
  `lanes` is placed from the enable's request edge; both are caught again
  at every clocking.

## Releases

A clone carries no tags, so each release is named by its commit. To build
one, check out its commit in a clean clone and run the target below: every
result is rebuilt from committed files, at the pinned six threads, to the
same routed DEFs as the release record.

| Release | Commit | What it is | Build | Record |
|---|---|---|---|---|
| 2.1 | b6c84fd | the testbench at both grades and across the register clock's phase, on the 2.0 layout | `make signoff`; `make top-final` for the DEFs | runs/signoff-8.rst |
| 2.0 | aaad57c | the 150 MHz speed grade, 133.33 MHz served by the same layout | `make signoff`; `make top-final` for the DEFs | runs/signoff-7.rst |
| 1.5 | 05d350e | partition at 51.26% | `make signoff`; `make top-final` for the DEFs | runs/signoff-6.rst |
| 1.4 | cc47f18 | port cells at every partition pin, `SYSREF_SEEN` in the RTL | `make signoff`; `make top-final` for the DEFs | runs/signoff-5.rst |
| 1.3 | 1f411b8 | the 1.2 layout with a new final extraction, final views, hand-off SDC and sign-off Liberty | `make signoff`; `make eco-final` for the DEFs | runs/signoff-4.rst |
| 1.2 | 0c534fa | `EVENT.SYSREF_SEEN` as a metal-only change of the 1.1 top | `make signoff`; `make eco-final` for the DEFs | runs/signoff-3.rst |
| 1.1 | 7c15b75 | timing and budgets closed flat | `make signoff`; `make top-final` for the DEFs | runs/signoff-2.rst |
| 1.0 | a7ae919 | first release | `make signoff`; `make top-final` for the DEFs | runs/signoff-1.rst |

`XBAR_SLOTS` is 32, the nearer of 16 and 32 to the plan's 17,000 cells at the
top; `make bench-xbar16` synthesizes the 16-slot crossbar and runs the
testbench on it. The lane is below its estimate and the top above it;
nothing was added or cut to reach a size. The RTL was frozen at d1a1fec; two
changes followed before 1.1, each with the report that called for it (9ab235b,
ef44af6), release 1.2 added `EVENT.SYSREF_SEEN` as an ECO, and release 1.4
moved that change into the RTL.

## Closed and open

Closed: the specification, interface, integration notes and review table
(`doc/`); the reference model; the RTL of both levels, `EVENT.SYSREF_SEEN`
included; the self-checking testbench (twelve runs, reset cuts at every edge
of a register transfer, the cases where requests meet) and the three planted
faults of `SYSREF_SEEN` that it catches; both levels to GDS at the locked
outlines with SIGNOFF PASS for each; flat timing and the per-instance budget
check, loads on the lane outputs included; one port cell at every partition
pin; partition views that are never kinder than flat; full scan at both
levels but for the spares; spare cells at both levels; the hand-off set with
SDC readable alone, the top's resolved on the flat design, views per RC
corner, and flat timing from the hand-off alone; the elastic buffer's
occupancy bound, proved for every constant E; `make correlation`; the
partition's utilization under the specification's 52%, with the area report
that breaks it down (`make area-report`); the 150 MHz grade at both levels
and flat, with the 133.33 MHz grade's flat timing on the same layout and the
cost of the grade by path class (`make grade-cost`); the testbench at both
grades, with every aimed register request checked at eight phases and a
500 ppm offset of the register clock (`make bench-phases`); CI.
Of the mutant survivors, `make formal-mutants` proves lane 26, 98 and 100
and top 25 of draw 3 equal to the design in both modes, and
`bench-saturation` catches top 104 (runs/mutant-draws-2.rst).

Open, each in `signoff/pending` with its figure; the figures were taken on
the RTL of 1.4 to 2.1 with the testbench of 2.1 at 6.667 ns:

- Mutant draw 3 catches 25 of 30 at both levels, under the bar of 26, and
  the default draw leaves top survivors 12 and 23. None of them is caught in
  any run of `make survivor-phases` (both periods, eleven register clock
  clockings). Top 12 and lane 0 are
  proved equal to the design in functional mode only, since in shift mode a
  disabled lane takes the release unchecked (`make formal-release-shift`
  fails); lane 99's proof ran out of its time; top 17 and 18 and lane 2 and
  10 change ports only where the interface allows or is silent, so no test
  from the specification catches them; top 10, 22 and 23 and lane 11 rest on
  written arguments (runs/mutant-draws-2.rst, runs/bench-phases-1.rst).
- `EVENT.OVERRUN` is not exercised; its bound is proved for every constant E,
  and a change of E rests on the written argument.
- The block carries no metal fill; `make metal-density` gives each layer's
  density for the chip's fill.

A risk that no check shows: at 150 MHz the lane's clock-gate enable
`cfg_enable` is checked at the tree's root while its budget counts from the
mean, so a partition tree 0.5 ns deeper than this one's 1.35 ns would miss
it (runs/grade-150-1.rst).

## Use

The project needs the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`,
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, a
Python with KLayout's module for the metal density (`PYTHON_EXE`) and the
IHP SG13G2 kit (`PDK_ROOT`).

Test command (what CI runs): `make ci`

| Target | Result |
|---|---|
| `make lane-place`, `make lane-eq` | lane through placement into `build/jrx_lane/`, and its equivalence proof |
| `make lane-final lane-views lane-final-views` | lane routed, GDS, SPEF at three RC corners; the layout views that the top is laid out against; the final views of the hand-off, each with its guard band |
| `make top-final flat-timing` | top routed, GDS, and flat timing across both levels |
| `make checks`, `make instance-budgets` | scan shift, four-state reset check, partition checks (utilization, channels, partition clocks, port cells); the budgets in all four instances |
| `make handoff`, `make handoff-flat` | the hand-off set in `build/handoff/`; flat timing from it alone |
| `make area-report` | the lane's standard-cell area by kind and module at synthesis and by what made each routed cell, with the slack each added group buys |
| `make grade-cost` | the routed levels and the flat design timed at `SPEED_GRADE`, every endpoint under `COST_SLACK` (0 unless given) in a class with what sets its delay |
| `make model-vs-flat`, `make metal-density`, `make correlation` | the lane's views against flat; metal density; the flow's final timing and flat timing against the last sign-offs of both levels |
| `make signoff` | every level from a clean checkout to GDS, both sign-offs with their report lines in `runs/signoff/`, the project's own checks, flat timing at both grades, the bench at 7.5 ns and across the register clock, and the correlation |
| `make bench-133`, `make bench-phases`, `make bench-aim-selftest` | the sign-off's design, bench and coverage checks at 7.5 ns; the twelve runs at both periods with `reg_clk` nominal, at eight phases and at +-500 ppm, with the phases at which each aimed case was hit; the aim check seen to fail on requests raised a cycle late |
| `make bench-xbar16`, `make bench-saturation`, `make bench-occupancy` | the testbench on the 16-slot crossbar; counter saturation; the buffer occupancy checker in every run |
| `make mutant-draws`, `make survivor-phases`, `make formal-occupancy` | mutant draws 2 and 3 at both levels; every survivor of the default draws and draws 2 and 3 through the runs of `bench-phases`; the occupancy proofs (outside CI, about 11 minutes each) |
| `make pictures` | the layout pictures in `doc/images/` |

`build/` is a scratch folder and is never committed.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels |
| `flow/` | floorplan, power grid, scan, clock, routing, extraction and view scripts |
| `scripts/` | the project's own checks, the timing correlation and the path trace |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and their records |
