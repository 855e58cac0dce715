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

**Status: release 1.4 = commit cc47f18 (tag `1.4`), a full-layer revision of
1.3, not signed off whole: both levels pass their sign-off, and one project
check is over its bound.** Release 1.4 lays both levels out again from the RTL
at the locked outlines and pin positions. Every port of the partition but its
clock now meets one cell at its pin (runs/port-cells-1.rst), so the
partition's timing views agree with flat timing: never kinder, at most 6 ps
more pessimistic, on every path between the top and a partition in all four
instances, both modes and both corners, with a guard band of 2 ps written into
each view (runs/model-vs-flat-3.rst). `EVENT.SYSREF_SEEN`, made in spare cells
in 1.2, is part of the RTL and its flop is on a scan chain, so the top is full
scan again; the three faults of 1.2 are sign-off faults of the top. The spares
are placed afresh at their full count. One `make signoff` from a clean
checkout of cc47f18 gave SIGNOFF PASS for `jrx_lane` (29 checks) and `jrx_top`
(31), with every project check passing but the partition utilization, in 27.6
minutes, and `make handoff` and `make handoff-flat` passed on that build
(runs/signoff-5.rst). Its routed DEFs (lane dc27a50a, top 81d864c6) equal
those of an earlier build of the same layout. The partition's utilization is
53.04%, over the project's bound of the specification's 52% plus one point by
0.04 points (below). Releases 1.3 (1f411b8), 1.2 (0c534fa), 1.1 (7c15b75) and
1.0 (a7ae919) stay buildable from their tags; the tag 1.3 rebuilds its three
routed DEFs byte-equal. The verdict lines are in `runs/signoff/`, written by
`make signoff`, and the figures in `runs/signoff.csv`. The design tools are
described in `tools/README.rst`.

| Target (specification) | Limit | 1.3 (1f411b8) | 1.4 (cc47f18) | Source |
|---|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s | 68.267 Gb/s | 68.267 Gb/s | testbench `workload`, sign-off bench |
| Release latency | at most 7 cycles, equal on every lane | 6 on every lane, spread 0 | 6 on every lane, spread 0 | sign-off bench, `doc/integration.rst` |
| Latency change across resets and realignment | 0 cycles | 0 | 0 | sign-off goal |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | lane +0.177 ns, top +0.665 ns | lane +0.239 ns, top +0.645 ns | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | lane +0.071 ns, top +0.089 ns | lane +0.079 ns, top +0.111 ns | sign-off slack |
| Flat timing, both corners and modes | at least 0 | setup +0.174 ns, hold +0.071 ns | setup +0.249 ns, hold +0.079 ns | `make flat-timing` |
| Flow and flat timing against sign-off, 100 worst setup and hold endpoints, both modes and corners | within 20 ps or a listed cause (project check) | lane 3 ps, top 14 ps | lane 15 ps, top 19 ps; top port paths in flat 26 ps, listed | `make correlation` |
| Partition views against flat, every path, four instances | never kinder, at most 30 ps more pessimistic (project check) | up to 0.028 ns kinder, 0.037 ns more pessimistic (fails) | never kinder, at most 0.006 ns more pessimistic | `make model-vs-flat` |
| Partition port cells | one cell within 30 um of every port but the clock (project check) | 166 of 288 ports fail, up to 695 um | 288 ports, farthest 20.5 um | `make partition-checks` |
| Partition budgets in all four instances | every pin | pass, smallest margin +0.115 ns | pass, smallest margin +0.106 ns; lane output loads at most 16.3 of 20 fF | `make instance-budgets` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 37 ps, top 42 ps | lane 46 ps, top 46 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period (150 ps) | -33 to +46 ps | -82 to +30 ps | `make partition-checks` |
| Partition utilization | 52% (project bound 53%) | 52.98% (52.6% without spare cells) | 53.04% (52.64% without spare cells), over the bound | `make partition-checks` |
| Outline goals | lane 826,000 um2, top 4,762,000 um2 | 887.04 x 929.88 um, 3,728.16 x 1,273.86 um | unchanged | sign-off goals |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.16%, top 1.01% | lane 0.16%, top 0.79% | sign-off ir |
| Global route before detailed routing | no edge over capacity | the 1.2 layout | 0 at both levels | flow's global-route check |
| Scan shift through every chain | every chain, every register but the spares on one | 20 chains at the top; the SYSREF_SEEN flop on none | 20 chains at the top, 4 in the partition; only the 16 spare flops of each level off the chains | `make checks` |
| No unknown control output after reset | none | none, patched RTL and lane netlist | none, RTL and lane netlist | `make checks` |
| Mutants, default draw | 26 of 30, 14 of 20 | lane 30/30, 20/20; top 28/30, 20/20 | lane 30/30, 20/20; top 28/30, 20/20 | sign-off mutants |
| Line and branch coverage | 90% | 100% (696 lines, 278 branches) | 100% at both levels | sign-off coverage |
| Cells, lane / top | about 14,000 / 17,000 | 12,326 / 28,747 placed | 12,264 / 28,712 placed, with 96 spare cells at each level | sign-off size |
| Power at the workload, lane / top | | 38.3 / 192.0 mW | 38.6 / 192.6 mW | sign-off power |

What moved from 1.3 to 1.4, and why (runs/port-cells-1.rst,
runs/model-vs-flat-3.rst, runs/signoff-5.rst):

- Each partition port meets one fixed cell at its pin: a
  `sg13g2_dlygate4sd3_1` on the SerDes inputs, whose hold budget needs a
  delay in front of their registers anyway, and a `sg13g2_buf_2` elsewhere.
  These 288 cells (3,505 um2) replace the flow's 280 port buffers
  (2,039 um2), and the SerDes inputs' hold delays shrank by 1,572 um2. The
  partition's utilization rose from 52.98 to 53.04%.
- The views come within 0.6 ps of flat timing with the port cells, and carry
  a guard band of 2 ps, so the integration notes ask for no margin.
- The top keeps its 556 buffers at the lane outputs: the partition's port
  cells drive the 20 fF of its constraints, and the top's wires behind those
  buffers load up to 174 fF on `out_data` and 419 fF on the status and scan
  outputs.
- Laid out afresh, the lane's setup slack rose from +0.177 to +0.239 ns and
  the top's drop fell from 1.01 to 0.79%. The partitions' clocks land 5 to
  82 ps before the top's registers at the slow corner (-33 to +46 ps in
  1.3), which moves the flat design's mean clock arrival 24 ps from the top's
  own; `make correlation` lists it as the cause of the top's port paths in
  flat timing differing from sign-off by 26 ps.
- The top gains the `SYSREF_SEEN` flop on a scan chain and no longer carries
  the 1.2 change in its spares.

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
occupancy bound, proved for every constant E; `make correlation`; CI.
Of the mutant survivors, `make formal-mutants` proves lane 26, 98 and 100
and top 25 of draw 3 equal to the design in both modes, and
`bench-saturation` catches top 104 (runs/mutant-draws-2.rst).

Open, each in `signoff/pending` with its figure on 1.4:

- The partition's utilization is 53.04%, over the project's bound of 53% by
  149 um2. The port cells add 1,466 um2 over the flow's port buffers in the
  locked outline; of six port-cell choices laid out, this one gave the least
  area (runs/port-cells-1.rst). The specification's 52% is unchanged.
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
