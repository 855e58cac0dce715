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

**Status: signed off, release 1.3 = commit 1f411b8, the layout of release
1.2 with new timing views, flat timing and records.** Release 1.3 makes the
flow's timing and flat timing agree with sign-off, which they did not by up
to 0.25 ns (runs/correlation-1.rst). Three causes were traced and fixed
without touching a stage that writes the layout: sign-off now times the
standard cells with the kit's own Liberty (revision 0.1.4), as synthesis and
the flow always did, instead of the flow platform's older copy; every
session of one corner counts the port budgets from the mean clock arrival as
a number, where a reference register's early or late arrival had stood for
it; and the final extraction runs in OpenRCX, the extractor that the kit's
rules are written for, and equals sign-off's net for net. `make correlation`
now holds the flow's final timing and flat timing to sign-off within 3 ps on
the lane and 14 ps on the top, on the 100 worst setup and hold endpoints of
each mode and corner. One `make signoff` from a clean checkout of 1f411b8 gave
SIGNOFF PASS for `jrx_lane` (29 checks), the 1.1 `jrx_top` (30) and the 1.2
top `jrx_top_eco` (32, with `frozen` and its three faults), with every
project check and the correlation passing, in 59.7 minutes
(runs/signoff-4.rst). Its routed DEFs equal those of 1.2 to the byte (lane
a2ce7bee, 1.2 top 83dd8a71). `make handoff` and `make handoff-flat` passed on
that build and hand off the 1.2 top with the lane's final views. The
partition's views are still kinder than flat on some hold paths, which stays
open (below). Release 1.2 (0c534fa, tag `1.2`), 1.1 (7c15b75, tag `1.1`)
and 1.0 (a7ae919, tag `1.0`) stay buildable from their commits. The verdict
lines are in `runs/signoff/` and the figures in `runs/signoff.csv`. The
design tools are described in `tools/README.rst`.

| Target (specification) | Limit | 1.0 (a7ae919) | 1.1 (7c15b75) | 1.2 (0c534fa) | 1.3 (1f411b8) | Source |
|---|---|---|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s | 68.267 Gb/s | 68.267 Gb/s | 68.267 Gb/s | 68.267 Gb/s | testbench `workload`, sign-off bench |
| Release latency | at most 7 cycles, equal on every lane | 6 on every lane, spread 0 | 6 on every lane, spread 0 | 6 on every lane, spread 0 | 6 on every lane, spread 0 | sign-off bench, `doc/integration.rst` |
| Latency change across resets and realignment | 0 cycles | 0 | 0 | 0 | 0 | sign-off goal |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | lane +0.394 ns, top +0.177 ns | lane +0.223 ns, top +0.570 ns | lane +0.223 ns, top +0.570 ns | lane +0.177 ns, top +0.665 ns, with the kit's Liberty and budgets from the mean | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | lane +0.111 ns, top +0.069 ns | lane +0.086 ns, top +0.087 ns | lane +0.086 ns, top +0.087 ns | lane +0.071 ns, top +0.089 ns | sign-off slack |
| Flat timing, both corners and modes | at least 0 | setup +0.180 ns, hold +0.049 ns | setup +0.168 ns, hold +0.062 ns | setup +0.168 ns, hold +0.062 ns | setup +0.174 ns, hold +0.071 ns | `make flat-timing`, `make eco-checks` |
| Flow and flat timing against sign-off, 100 worst setup and hold endpoints, both modes and corners | within 20 ps or a listed cause (project check) | not measured | not measured | up to 0.246 ns without a cause | lane 3 ps, top 14 ps | `make correlation` |
| Partition views never kinder than flat | none kinder (project check) | kinder by up to 0.010 ns | up to 0.027 ns | up to 0.027 ns | up to 0.028 ns (open) | `make model-vs-flat`, `make eco-model-vs-flat` |
| Partition budgets in all four instances | every pin | pass, smallest margin +0.006 ns | pass, smallest margin +0.007 ns; lane output loads at most 16.3 of 20 fF | pass; 564 lane outputs, none over its load | pass, smallest margin +0.115 ns | `make instance-budgets`, `make eco-checks` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 56 ps, top 47 ps | lane 38 ps, top 42 ps | lane 38 ps, top 42 ps | lane 37 ps, top 42 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period (150 ps) | -91 to +35 ps | -45 to +38 ps | within 150 ps at both corners | -33 to +46 ps | `make partition-checks`, `make eco-checks` |
| Partition utilization | 52% | 52.5% | 53.0% (52.6% without spare cells) | 53.0% (the 1.1 lane) | 53.0% (the 1.1 lane) | `make partition-checks` |
| Outline goals | lane 826,000 um2, top 4,762,000 um2 | 824,841 um2, 4,749,154 um2 | unchanged: 887.04 x 929.88 um, 3,728.16 x 1,273.86 um | unchanged | unchanged | sign-off goals |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | 39.84 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.15%, top 0.93% | lane 0.15%, top 0.99% | lane 0.15%, top 0.99% | lane 0.16%, top 1.01% | sign-off ir |
| Global route before detailed routing | no edge over capacity | 0 at both levels | 0 at both levels | 0; the change routed with 0 router violations | the 1.2 layout | flow's global-route check, `eco.rpt` |
| Scan shift through every chain | every chain | 20 chains at the top, 4 in the partition | 20 chains at the top, 4 in the partition | 20 chains at the top | 20 chains at the top | `make checks`, `make eco-checks` |
| No unknown control output after reset | none | none | none, RTL and lane netlist | none, patched RTL and lane netlist | none, patched RTL and lane netlist | `make checks`, `make eco-checks` |
| Mutants, default draw | 26 of 30, 14 of 20 | lane 30/30, 20/20; top 28/30, 20/20 | lane 30/30, 20/20; top 28/30, 20/20 | top 28/30, 20/20 | lane 30/30, 20/20; top 28/30, 20/20 | sign-off mutants |
| Line and branch coverage | 90% | 100% | 100% | 100% (696 lines, 278 branches) | 100% (696 lines, 278 branches) | sign-off coverage |
| Cells, lane / top | about 14,000 / 17,000 | 12,207 / 28,522 placed | 12,326 / 28,747 placed, with 96 spare cells at each level | 12,326 / 28,747, none added, removed, moved or resized | the 1.2 layout | sign-off size, frozen |
| Power at the workload, lane / top | | 38.0 / 189.3 mW | 38.1 / 190.5 mW | 38.1 / 190.6 mW | 38.3 / 192.0 mW | sign-off power |

What moved from 1.2 to 1.3, and why (runs/correlation-1.rst,
runs/signoff-4.rst):

- Sign-off's standard-cell Liberty is now the kit's revision 0.1.4, which
  takes 9 to 18 ps longer on each long-slew cell of the lane's
  correction-table path. The lane's setup slack fell from +0.223 to
  +0.177 ns, which the flow and flat timing had read all along, and its hold
  slack from +0.086 to +0.071 ns.
- Budgets count from the mean itself. The top's worst setup endpoints, the
  partitions' `sd_data` pins, had taken the SerDes budget from a reference
  register's late arrival; the top's setup slack rose from +0.570 to
  +0.665 ns.
- The final SPEF, the lane's final views, the hand-off SDC (now with the
  measured means) and flat timing changed by a few picoseconds; flat setup
  +0.174 ns and hold +0.071 ns.
- The layout, the lane's layout views and the routed DEFs did not change.

Masks that release 1.2 changes against 1.1 (`make masks`, runs/signoff-3.rst),
in um2 of difference: Metal2 41.3, Via1 0.26, Via2 1.99, Metal3 113.6, Via3
0.76, Metal4 96.0, Via4 2.35, Metal5 666.5. Every base layer (NWell, Activ,
GatPoly, the implants, Cont and the device markers), Metal1, TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged.

A picture of the change, with only its nets drawn at the west end of the
strip and the spare islands highlighted, is in
`doc/images/jrx_top_eco_change.png`.

How 1.2 was made (runs/eco-route-1.rst, specification, RTL freeze):

- `eco/sysref_seen.patch` changes a copy of the RTL (`make eco-sources`), so
  the 1.1 sources and database rebuild as they are, and
  `eco/sysref_seen_tb.patch` the testbench, which checks every case of the
  change through the register port in its twelve runs.
- `make eco-base` rebuilds the 1.1 lane and top and checks their routed DEFs
  against the checksums of release 1.1 (`eco/base.sha256`).
- `make eco-route` wires `eco/sysref_seen.v`, the change as a netlist of
  spare cells, into the routed 1.1 top and routes only its nets, in 3 s. The
  sign-off proves the result equal to the resynthesized 1.2 RTL.

What moved from 1.0 to 1.1, and why (runs/top-route-4.rst):

- Every estimate, routed repair and extraction of the flow takes the
  technology LEF's via resistance, which the platform's layer file had set to
  a tenth. The lane's slack fell from +0.394 to +0.223 ns and its insertion
  delay rose from 1.18 to 1.35 ns with the real via resistance, and the top
  gained, since the window check now sits in the release region beside its
  registers.
- Spare cells (96 at each level, 1,575 um2) and 556 buffers at the lane
  outputs of the top raise the cell counts and the partition utilization
  from 52.5 to 53.0% (52.6% without the spares).

`XBAR_SLOTS` is 32, the nearer of 16 and 32 to the plan's 17,000 cells at the
top; `make bench-xbar16` synthesizes the 16-slot crossbar and runs the
testbench on it. The lane is below its estimate and the top above it;
nothing was added or cut to reach a size. The RTL was frozen at d1a1fec; two
changes followed before 1.1, each with the report that called for it (9ab235b,
ef44af6), and 1.2 is the first change made as an ECO.

## Closed and open

Closed: the specification, interface, integration notes and review table
(`doc/`); the reference model; the RTL of both levels; the self-checking
testbench (twelve runs, 100% line and branch coverage, reset cuts at every
edge of a register transfer, the cases where requests meet); both levels to
GDS at the locked outlines with their sign-off; flat timing and the
per-instance budget check, loads on the lane outputs included; spare cells at
both levels; the hand-off set with SDC readable alone, the top's resolved on
the flat design, views per RC corner, and flat timing from the hand-off
alone; the elastic buffer's occupancy bound, proved for every constant E;
mutant draw 2 at both levels; CI. Release 1.2: `EVENT.SYSREF_SEEN` in the
documents and the model, as an RTL patch with its testbench patch and three
planted faults that the bench catches, made in metal alone on the rebuilt 1.1
base and signed off, with the masks it changes listed. Release 1.3: the
causes of the flow's and flat timing's differences from sign-off, traced path
by path and fixed (the Liberty revision, the reference pin of the port
budgets, the extraction engine); `make correlation` within 3 ps on the lane
and 14 ps on the top, with one listed cause (the lane's port-budget paths,
which flat times through the top), and failing on the files of the 1.2
scripts. The flow's own stages, with both corners in one session, still
count the port budgets from a reference register, 111 to 127 ps harsher than
sign-off on the top's worst SerDes inputs; we keep this as the flow's repair
margin, since changing it changes the layout.

Open, each in `signoff/pending` with its figure on 1.3:

- The lane's final views, with the top's hand-off SDC, are kinder than flat
  timing by up to 0.028 ns on hold (`rel_run`, `sd_` and `cfg_` inputs) and
  up to 0.037 ns more pessimistic on setup, where the lane's first cells lie
  150 to 616 um from the pin, which a lumped pin capacitance cannot carry.
  On shorter boundary nets they are at most 2 ps kinder, which the check
  fails too (`make eco-model-vs-flat`, runs/model-vs-flat-2.rst). Putting
  the lane's port cells at their pins is a layout change for a full-layer
  release; until then the integration notes give the margin per group of
  pins.
- Mutant draw 3 is under the bar of 26 of 30 at both levels (`make
  mutant-draws`); the default draw's two survivors at the top change no port.
- `EVENT.OVERRUN` is not exercised; its bound is proved for every constant E,
  and a change of E rests on the written argument.
- The block carries no metal fill; `make metal-density` gives each layer's
  density for the chip's fill.
- The flop of `SYSREF_SEEN` is a spare and joins no scan chain, so scan does
  not test it.

## Use

The project needs the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`,
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout, a
Python with KLayout's module for the mask comparison (`PYTHON_EXE`) and the
IHP SG13G2 kit (`PDK_ROOT`).

Test command (what CI runs): `make ci`

| Target | Result |
|---|---|
| `make lane-place`, `make lane-eq` | lane through placement into `build/jrx_lane/`, and its equivalence proof |
| `make lane-final lane-views lane-final-views` | lane routed, GDS, SPEF at three RC corners; the layout views that the top is laid out against; the final views of the hand-off |
| `make top-final flat-timing` | top routed, GDS, and flat timing across both levels |
| `make checks`, `make instance-budgets` | scan shift, four-state reset check, partition checks; the budgets in all four instances |
| `make handoff`, `make handoff-flat` | the hand-off set of release 1.2 in `build/handoff/`; flat timing from it alone (`make base-handoff` gives the 1.1 set) |
| `make model-vs-flat`, `make metal-density`, `make correlation` | the lane's model against flat (`eco-model-vs-flat` on the 1.2 top); metal density; the flow's final timing and flat timing against the last sign-offs of the lane and the 1.2 top |
| `make signoff` | every level from a clean checkout to GDS, the 1.2 top from the 1.1 one, the three sign-offs, the project's own checks and the correlation |
| `make eco-sources`, `make eco-base`, `make eco-route eco-final` | the patched copy of the RTL and testbench; the 1.1 base, checked against its checksums; the 1.2 top |
| `make eco-checks`, `make masks`, `make eco-selftest`, `make masks-selftest` | the project's checks on the 1.2 top; the masks it changes; the self-tests of the change stage and the mask comparison |
| `make bench-xbar16`, `make bench-saturation`, `make bench-occupancy` | the testbench on the 16-slot crossbar; counter saturation; the buffer occupancy checker in every run |
| `make mutant-draws`, `make formal-occupancy` | mutant draws 2 and 3 at both levels; the occupancy proofs (outside CI, about 11 minutes each) |
| `make pictures` | the layout pictures in `doc/images/` |

`build/` is a scratch folder and is never committed.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `eco/` | release 1.2: the RTL and testbench patches, the change as a netlist of spare cells, the checksums of its base |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of both levels |
| `flow/` | floorplan, power grid, scan, clock, routing, extraction and view scripts |
| `scripts/` | the project's own checks, the timing correlation and the path trace |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and their records |
