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

**Status: signed off, release 1.1 = commit 7c15b75.** One `make signoff`
from a clean checkout of 7c15b75 gave SIGNOFF PASS for `jrx_lane` (29
checks) and `jrx_top` (30 checks, DRC and LVS clean, the locked limits
compared), and the project's own checks passed, in 27.0 minutes
(runs/signoff-2.rst). `make handoff` and `make handoff-flat` passed on that
build; `make model-vs-flat` fails (open, below). Release 1.0 (commit a7ae919, tag
`1.0`) stays buildable from its tag. Every 1.1 figure below comes from the
run of 7c15b75 unless it names another; the verdict lines are in
`runs/signoff/` and the figures in `runs/signoff.csv`.

| Target (specification) | Limit | 1.0 (a7ae919) | 1.1 (7c15b75) | Source |
|---|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s | 68.267 Gb/s | 68.267 Gb/s | testbench `workload`, sign-off bench |
| Release latency | at most 7 cycles, equal on every lane | 6 on every lane, spread 0 | 6 on every lane, spread 0 | sign-off bench, `doc/integration.rst` |
| Latency change across resets and realignment | 0 cycles | 0 | 0 | sign-off goal |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | lane +0.394 ns, top +0.177 ns | lane +0.223 ns, top +0.570 ns | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | lane +0.111 ns, top +0.069 ns | lane +0.086 ns, top +0.087 ns | sign-off slack |
| Flat timing, both corners and modes | at least 0 | setup +0.180 ns, hold +0.049 ns | setup +0.168 ns, hold +0.062 ns | `make flat-timing` |
| Partition budgets in all four instances | every pin | pass, smallest margin +0.006 ns | pass, smallest margin +0.007 ns; lane output loads at most 16.3 of 20 fF | `make instance-budgets` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 56 ps, top 47 ps | lane 38 ps, top 42 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period (150 ps) | -91 to +35 ps | -45 to +38 ps | `make partition-checks` |
| Partition utilization | 52% | 52.5% | 53.0% (52.6% without spare cells) | `make partition-checks` |
| Outline goals | lane 826,000 um2, top 4,762,000 um2 | 824,841 um2, 4,749,154 um2 | unchanged: 887.04 x 929.88 um, 3,728.16 x 1,273.86 um | sign-off goals |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.15%, top 0.93% | lane 0.15%, top 0.99% | sign-off ir |
| Global route before detailed routing | no edge over capacity | 0 at both levels | 0 at both levels | flow's global-route check |
| Scan shift through every chain | every chain | 20 chains at the top, 4 in the partition | 20 chains at the top, 4 in the partition | `make checks` |
| No unknown control output after reset | none | none | none, RTL and lane netlist | `make checks` |
| Mutants, default draw | 26 of 30, 14 of 20 | lane 30/30, 20/20; top 28/30, 20/20 | lane 30/30, 20/20; top 28/30, 20/20 | sign-off mutants |
| Cells, lane / top | about 14,000 / 17,000 | 12,207 / 28,522 placed | 12,326 / 28,747 placed, with 96 spare cells at each level | sign-off size |
| Power at the workload, lane / top | | 38.0 / 189.3 mW | 38.1 / 190.5 mW | sign-off power |

What moved, and why (runs/top-route-4.rst):

- Every estimate, routed repair and extraction of the flow now takes the
  technology LEF's via resistance, which the platform's layer file had set to
  a tenth. The router's extraction then matches sign-off's, and the flow's
  repairs see the real wires: the lane's slack fell from +0.394 to +0.223 ns
  and its insertion delay rose from 1.18 to 1.35 ns with the real via
  resistance,
  and the top gained, since the window check now sits in the release region
  beside its registers.
- Spare cells (96 at each level, 1,575 um2) and 556 buffers at the lane
  outputs of the top raise the cell counts and the partition utilization
  from 52.5 to 53.0% (52.6% without the spares).
- The hand-off SDC of the top is written on the flat design, and the budget
  check compares every lane output's load with the 20 fF of the lane
  constraints.

`XBAR_SLOTS` is 32, the nearer of 16 and 32 to the plan's 17,000 cells at the
top; `make bench-xbar16` synthesizes the 16-slot crossbar and runs the
testbench on it. The lane is below its estimate and the top above it;
nothing was added or cut to reach a size. The RTL was frozen at d1a1fec; two
changes followed, each with the report that called for it: the release window
check registered one cycle ahead (9ab235b) and a copy of E for each lane
(ef44af6). Release 1.1 changes no RTL.

## Closed and open

Closed: the specification, interface, integration notes and review table
(`doc/`); the reference model; the RTL of both levels; the self-checking
testbench (twelve runs, 100% line and branch coverage, reset cuts at every
edge of a register transfer, the cases where requests meet); both levels to
GDS at the locked outlines with their sign-off; the flow's extraction and
repair on the sign-off's resistance and capacitance; flat timing and the
per-instance budget check, loads on the lane outputs included; spare cells at
both levels; the hand-off set with SDC readable alone, the top's resolved on
the flat design, views per RC corner, and flat timing from the hand-off
alone; the elastic buffer's occupancy bound, proved for every constant E;
mutant draw 2 at both levels; CI.

Open, each in `signoff/pending` with its figure:

- Flow against sign-off (`make correlation`): the flow's extraction now
  matches sign-off's, and the top's worst setup and hold endpoints agree
  within 47 ps; but the flow and flat timing read up to 0.20 ns worse than
  sign-off on the lane's correction-table paths and 0.13 to 0.19 ns on the
  top's `rel_run` and SerDes outputs, pessimistic, with the cause not yet
  found.
- The lane's timing view, with the top's hand-off SDC, is kinder than flat
  timing by up to 0.027 ns on hold (`rel_run`, `sd_` inputs) through the
  lane's boundary wires (`make model-vs-flat`, which fails; the integration
  notes give the margin to add).
- Mutant draw 3 is at 25 of 30 at both levels (bar 26, `make mutant-draws`);
  the default draw's two survivors at the top change no port.
- `EVENT.OVERRUN` is not exercised; its bound is proved for every constant E,
  and a change of E rests on the written argument.
- The block carries no metal fill; `make metal-density` gives each layer's
  density for the chip's fill.

## Use
## Use

The project needs the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`,
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and
the IHP SG13G2 kit (`PDK_ROOT`).

Test command (what CI runs): `make ci`

| Target | Result |
|---|---|
| `make lane-place`, `make lane-eq` | lane through placement into `build/jrx_lane/`, and its equivalence proof |
| `make lane-final lane-views` | lane routed, GDS, SPEF at three RC corners, LEF and Liberty views |
| `make top-final flat-timing` | top routed, GDS, and flat timing across both levels |
| `make checks`, `make instance-budgets` | scan shift, four-state reset check, partition checks; the budgets in all four instances |
| `make handoff`, `make handoff-flat` | the hand-off set in `build/handoff/`; flat timing from it alone |
| `make model-vs-flat`, `make metal-density`, `make correlation` | the lane's model against flat; metal density; flow, flat and sign-off side by side |
| `make signoff` | every level from a clean checkout to GDS, both sign-offs and the project's own checks |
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
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and their records |
