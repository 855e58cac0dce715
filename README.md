# Zarasai-JRX

Zarasai-JRX is the JESD204C receive link and transport layer of an
8-channel, 16-bit RF DAC in IHP SG13G2. Four 17.6 Gb/s lanes arrive from
their SerDes as two 66-bit blocks per 133.33 MHz cycle. Each lane partition
(`jrx_lane`, hardened once and placed four times) locks to the sync headers,
aligns multiblocks, corrects bursts with the (2074,2048) FEC code, buffers
512 blocks in four two-port SRAMs and descrambles. The top (`jrx_top`)
captures SYSREF, releases all lanes on one cycle, maps 32 lane slots to the
converters through a registered crossbar and drives a 512-bit sample bus with
valid every cycle. A 50 MHz request/acknowledge port reaches the registers.

![The routed top: four lane partitions along the south edge, the top logic in the strip above](doc/images/jrx_top_routed.png)

**Status: release 1.5 = commit 05d350e, a full-layer revision of 1.4,
signed off: one `make signoff` from a clean checkout of 05d350e gave
SIGNOFF PASS for `jrx_lane` (29 checks) and `jrx_top` (31) with every
project check passing, in 26.6 minutes, and `make handoff` and `make
handoff-flat` passed on that build (runs/signoff-6.rst).** Three items
outside that run stay open (below). Release 1.5 takes the partition's
standard cells from 53.04% to 51.26% of the core beside the SRAMs, under the
specification's 52%, by changes of the flow alone, at the locked outlines
and with the 1.4 pins, port cells, clock gates and spares (runs/area-1.rst,
runs/area-recovery-1.rst). The RTL and the testbench are those of 1.4. The
figures below come from that run. Its routed DEFs (lane 132dbbdf, top
822cfd9e) equal those of the development build of 94b5dcd, and release 1.4
rebuilt from its commit gives its DEFs byte-equal. The verdict lines are in
`runs/signoff/`, written by `make signoff`, and the figures in
`runs/signoff.csv`. The design tools are described in `tools/README.rst`.

| Target (specification) | Limit | 1.4 (cc47f18) | 1.5 | Source |
|---|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s | 68.267 Gb/s | 68.267 Gb/s | testbench `workload`, sign-off bench |
| Release latency | at most 7 cycles, equal on every lane | 6 on every lane, spread 0 | 6 on every lane, spread 0 | sign-off bench, `doc/integration.rst` |
| Latency change across resets and realignment | 0 cycles | 0 | 0 | sign-off goal |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | lane +0.239 ns, top +0.645 ns | lane +0.271 ns, top +0.430 ns | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | lane +0.079 ns, top +0.111 ns | lane +0.103 ns, top +0.096 ns | sign-off slack |
| Flat timing, both corners and modes | at least 0 | setup +0.249 ns, hold +0.079 ns | setup +0.265 ns, hold +0.096 ns | `make flat-timing` |
| Flow and flat timing against sign-off, 100 worst setup and hold endpoints, both modes and corners | within 20 ps or a listed cause (project check) | lane 15 ps, top 19 ps; top port paths in flat 26 ps, listed | lane 8 ps, top 18 ps | `make correlation` |
| Partition views against flat, every path, four instances | never kinder, at most 30 ps more pessimistic (project check) | never kinder, at most 0.006 ns more pessimistic | never kinder, at most 0.006 ns more pessimistic | `make model-vs-flat` |
| Partition port cells | one cell within 30 um of every port but the clock (project check) | 288 ports, farthest 20.5 um | 288 ports, farthest 20.5 um | `make partition-checks` |
| Partition budgets in all four instances | every pin | pass, smallest margin +0.106 ns; lane output loads at most 16.3 of 20 fF | pass, smallest margin +0.122 ns; lane output loads at most 16.6 of 20 fF | `make instance-budgets` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 46 ps, top 46 ps | lane 33 ps, top 38 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period (150 ps) | -82 to +30 ps | -56 to +25 ps | `make partition-checks` |
| Partition utilization | at most 52% | 53.04% (52.64% without spare cells), over | 51.26% (50.87% without spare cells) | `make partition-checks` |
| Partition cells and standard-cell area | | 12,264 cells, 212,873 um2 | 11,491 cells, 205,744 um2 | sign-off size, `make area-report` |
| Outline goals | lane 826,000 um2, top 4,762,000 um2 | 887.04 x 929.88 um, 3,728.16 x 1,273.86 um | unchanged | sign-off goals |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.16%, top 0.79% | lane 0.19%, top 0.79% | sign-off ir |
| Global route before detailed routing | no edge over the adjusted capacity | 0 at both levels | 0 at both levels | flow's global-route check |
| Scan shift through every chain | every chain, every register but the spares on one | 20 chains at the top, 4 in the partition | 20 chains at the top, 4 in the partition | `make checks` |
| No unknown control output after reset | none | none, RTL and lane netlist | none, RTL and lane netlist | `make checks` |
| Mutants, default draw | 26 of 30, 14 of 20 | lane 30/30, 20/20; top 28/30, 20/20 | lane 30/30, 20/20; top 28/30, 20/20 | sign-off mutants |
| Line and branch coverage | 90% | 100% at both levels | 100% at both levels | sign-off coverage |
| Cells placed, lane / top | about 14,000 / 17,000 | 12,264 / 28,712, with 96 spare cells at each level | 11,491 / 28,945, with 96 spare cells at each level | sign-off size |
| Power at the workload, lane / top | does not rise (release 1.5) | 38.622 / 192.57 mW | 38.603 / 192.04 mW | sign-off power |

What moved from 1.4 to 1.5, and why (runs/area-1.rst,
runs/area-recovery-1.rst):

- The area report of the 1.4 lane found 1,024 tie cells that each held one
  SRAM pin (7,432 um2), more than the 4,162 um2 between the lane and 52%.
  The 856 SRAM pins that the SRAM ignores while its test enable and the read
  port's write enable are low now share 108 tie cells; enables, clocks,
  delay selects and the write port's byte masks keep one each.
- With the ties alone, the final global route left 32 edges one track over
  the adjusted capacity, all vertical, in the side columns. Partial
  blockages now hold the columns near 58% in global placement (64% before),
  and the check passes.
- Before the final global route the setup slack over the routed margin of
  0.1 ns is given back by smaller cells and fewer buffers. The lane's power
  then comes to 38.603 mW against 1.4's 38.622 mW. It varies by about
  0.15 mW between layouts of the same netlist, mostly in the clock tree.
- The top was laid out again. Its synthesis and layout read the lane's
  placed abstract and routed views, whose timing arcs changed,
  so `make` redoes the top from a clean checkout. The pins and obstructions
  of the lane's LEF are those of 1.4, and flat timing of the 1.4 top with
  the 1.5 lane also passes (setup +0.265, hold +0.103 ns), so the new
  layout is not needed for timing.
- No timing margin changed, and no RTL or test changed.

## Releases

A clone carries no tags, so each release is named by its commit. To build
one, check out its commit in a clean clone and run the target below: every
result is rebuilt from committed files, at the pinned six threads, to the
same routed DEFs as the release record.

| Release | Commit | What it is | Build | Record |
|---|---|---|---|---|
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
that breaks it down (`make area-report`); CI.
Of the mutant survivors, `make formal-mutants` proves lane 26, 98 and 100
and top 25 of draw 3 equal to the design in both modes, and
`bench-saturation` catches top 104 (runs/mutant-draws-2.rst).

Open, each in `signoff/pending` with its figure; the RTL and testbench of
1.5 are those on which the figures were taken:

- Mutant draw 3 catches 25 of 30 at both levels, under the bar of 26, and
  the default draw leaves top survivors 12 and 23. Top 12 and lane 0 are
  proved equal to the design in functional mode only, since in shift mode a
  disabled lane takes the release unchecked (`make formal-release-shift`
  fails); lane 99's proof ran out of its time; top 17 and 18 and lane 2 and
  10 change ports only where the interface allows or is silent, so no test
  from the specification catches them; top 10, 22 and 23 and lane 11 rest on
  written arguments (runs/mutant-draws-2.rst).
- `EVENT.OVERRUN` is not exercised; its bound is proved for every constant E,
  and a change of E rests on the written argument.
- The block carries no metal fill; `make metal-density` gives each layer's
  density for the chip's fill.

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
| `make model-vs-flat`, `make metal-density`, `make correlation` | the lane's views against flat; metal density; the flow's final timing and flat timing against the last sign-offs of both levels |
| `make signoff` | every level from a clean checkout to GDS, both sign-offs with their report lines in `runs/signoff/`, the project's own checks and the correlation |
| `make bench-xbar16`, `make bench-saturation`, `make bench-occupancy` | the testbench on the 16-slot crossbar; counter saturation; the buffer occupancy checker in every run |
| `make mutant-draws`, `make formal-occupancy` | mutant draws 2 and 3 at both levels; the occupancy proofs (outside CI, about 11 minutes each) |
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
