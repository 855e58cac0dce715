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

**Status: signed off.** `signoff run` gives SIGNOFF PASS for `jrx_lane` and
for `jrx_top` (30 checks each, DRC and LVS clean), and the project's own
checks pass. The figures below come from those runs and the runs recorded in
`runs/`, on the tree of commit cfb80c5; the sign-off verdict lines are in
`runs/signoff/`.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s | 68.267 Gb/s | testbench `workload`, sign-off bench check |
| Release latency | at most 7 cycles, equal on every lane | 6 on every release of every run, lane spread 0 | all twelve testbench runs |
| Latency change across resets and realignment | 0 cycles | 0 | sign-off goal `release_latency_change_cycles` |
| Setup slack, slow corner, 5% OCV, extracted, both modes | at least 0 | lane +0.600 ns, top +0.026 ns | sign-off slack |
| Hold slack, fast corner, both modes | at least 0 | lane +0.098 ns, top +0.083 ns | sign-off slack |
| Flat timing across both levels, both corners and modes | at least 0 | setup +0.571 ns, hold +0.047 ns | `make flat-timing` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 56 ps, top 39 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period or 300 ps | within 48 ps at both corners | `make partition-checks` |
| Partition utilization | 52% | 51.2% | `make partition-checks` |
| Channels between partitions | at most 40 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.18%, top 0.94% | sign-off ir |
| DRC and LVS | clean | clean at both levels | sign-off drc, lvs |
| Scan shift through every chain | every chain | 20 chains (16 in the lanes, 4 at the top) | `make checks` |
| No unknown control output after reset | none | none, RTL and lane netlist | `make checks` |
| Cells, lane / top | about 14,000 / 17,000 | 12,090 / 28,067 placed (9,251 / 21,458 synthesized) | sign-off size, placement |

`XBAR_SLOTS` is 32: the top's own logic synthesizes to 21,481 cells at 32
and 12,026 at 16, and 32 is the nearer to the plan's 17,000. The lane is
below its estimate and the top above it; nothing was added or cut to reach a
size. The top's setup margin of 26 ps at the slow corner is thin: its worst
path is the release controller's window check (`u_release.phase` to
`rel_run`, 27 logic levels).

## Closed and open

Closed: the specification, interface, integration notes and review table
(`doc/`); the Python reference model; the RTL of both levels, frozen at
d1a1fec; the self-checking testbench (twelve runs, 100% line and branch
coverage, mutants 29/30 and 20/20 at the lane, 28/30 and 19/20 at the top);
both levels to GDS with their sign-off; flat timing; the project's own
checks; CI.

Open: the four surviving mutants listed in `doc/verification.rst`; the thin
top setup margin; a per-instance comparison of each partition port's flat
arrival with its budget, which no script makes yet (flat timing of all four
instances passes, which is the final judge); metal density fill, which no check here asks for and the
flow does not insert; the hand-off SDC sources the sign-off command's helper
for the mean clock arrival, so a chip team without it uses the budget tables
of the hand-off instead.

## Use

The project needs the `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`,
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout and
the IHP SG13G2 kit (`PDK_ROOT`).

Test command (what CI runs): `make ci`

| Target | Result |
|---|---|
| `make lane-place`, `make lane-eq` | lane through placement into `build/jrx_lane/`, and its equivalence proof |
| `make lane-final lane-views` | lane routed, GDS, LEF and Liberty views |
| `make top-final flat-timing` | top routed, GDS, and flat timing across both levels |
| `make checks` | scan shift, four-state reset check, partition checks |
| `make top-views handoff` | the top's LEF and Liberty, and the hand-off set of both levels in `build/handoff/` |
| `make signoff` | every level from a clean checkout to GDS, both sign-offs and the project's own checks |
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
| `flow/` | floorplan, power grid, scan, clock, routing and view scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and their records |
