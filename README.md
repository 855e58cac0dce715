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

**Status: signed off, release 1.0 = commit a7ae919.** One `make signoff` from
a clean checkout of a7ae919 gave SIGNOFF PASS for `jrx_lane` (28 checks) and
`jrx_top` (29 checks, DRC and LVS clean at both levels), and the project's own
checks passed; it took 17.3 minutes (runs/signoff-1.rst). `make handoff` built
the hand-off set from that build. Every figure below comes from that run
unless it names another; the verdict lines are in `runs/signoff/` and the
figures in `runs/signoff.csv`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s | 68.267 Gb/s | testbench `workload`, sign-off bench |
| Release latency | at most 7 cycles, equal on every lane | 6 on every lane at all 48 releases, spread 0 | sign-off bench, `doc/integration.rst` |
| Latency change across resets and realignment | 0 cycles | 0 | sign-off goal `release_latency_change_cycles` |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | lane +0.394 ns, top +0.177 ns | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | lane +0.111 ns, top +0.069 ns | sign-off slack |
| Flat timing, both corners and modes | at least 0 | setup +0.180 ns, hold +0.049 ns | `make flat-timing` |
| Partition budgets in all four instances | every pin | pass, smallest margin +0.006 ns | `make instance-budgets` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 56 ps, top 47 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period (150 ps) | -91 to +35 ps | `make partition-checks` |
| Partition utilization | 52% | 52.5% | `make partition-checks` |
| Outline goals | lane 826,000 um2, top 4,762,000 um2 | 824,841 um2 (887.04 x 929.88 um), 4,749,154 um2 (3,728.16 x 1,273.86 um) | sign-off goals |
| Channels between partitions | at most 40 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.15%, top 0.93% | sign-off ir |
| Global route before detailed routing | no edge over capacity | 0 at both levels | flow's global-route check |
| Scan shift through every chain | every chain | 20 chains at the top (16 through the partitions), 4 in the partition alone | `make checks` |
| No unknown control output after reset | none | none, RTL and lane netlist | `make checks` |
| Mutants, default draw | 26 of 30, 14 of 20 | lane 30/30, 20/20; top 28/30, 20/20 | sign-off mutants |
| Cells, lane / top | about 14,000 / 17,000 | 12,207 / 28,522 placed (9,251 / 21,539 synthesized) | sign-off size, final reports |

`XBAR_SLOTS` is 32, the nearer of 16 and 32 to the plan's 17,000 cells at the
top; `make bench-xbar16` synthesizes the 16-slot crossbar and runs the
testbench on it. The lane is below its estimate and the top above it;
nothing was added or cut to reach a size. The RTL was frozen at d1a1fec; two
changes followed, each with the report that called for it: the release window
check registered one cycle ahead (9ab235b) and a copy of E for each lane
(ef44af6).

## Closed and open

Closed: the specification, interface, integration notes and review table
(`doc/`); the reference model; the RTL of both levels; the self-checking
testbench (twelve runs, 100% line and branch coverage, reset cuts at every
edge of a register transfer, the cases where requests meet); both levels to
GDS at the locked outlines with their sign-off; timing at the sign-off's RC
corners in the flow, flat timing and the per-instance budget check; the
hand-off set with SDC readable alone, views per RC corner, and the flat
timing from the hand-off alone; CI.

Open, each in `signoff/pending` with its figure:

- The router's extraction gives the top's long nets much less resistance
  than sign-off's, so the flow reads up to 0.23 ns kinder than sign-off on
  the LEMC's counter; sign-off judges every figure above.
- The lane's timing view, with the top's hand-off SDC, is kinder than flat
  timing by up to 0.010 ns on hold and 0.004 ns on setup, through the lane's
  boundary wires (`make model-vs-flat`, which fails; the integration notes
  give the margin for each group of pins).
- Mutant draw 3 is at 25 of 30 at both levels (bar 26); the default draw's
  two survivors at the top change no port.
- `EVENT.OVERRUN` is not exercised: no port sequence reaches it.
- The block carries no metal fill; `make metal-density` gives each layer's
  density for the chip's fill.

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
| `make bench-xbar16`, `make bench-saturation` | the testbench on the 16-slot crossbar; counter saturation |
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
