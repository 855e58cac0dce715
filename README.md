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

![Top level after placement: four lane partitions along the south edge, the top logic in the strip above](doc/images/jrx_top_placed.png)

**Status: not signed off.** Both levels are placed at full size; the lane is
routed to GDS with its hand-off views; the top is placed and not yet routed.
The figures below come from the runs recorded in `runs/`, made on the tree of
commit 504540d.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s | 68.267 Gb/s | testbench `workload`, sign-off bench check |
| Release latency | at most 7 cycles, equal on every lane | 6 on every run, lane spread 0 | all twelve testbench runs |
| Latency change across resets and realignment | 0 cycles | 0 | testbench `core_reset`, `realign` |
| Lane setup slack, slow corner, 5% OCV, extracted | at least 0 | +0.600 ns | lane sign-off, logic, timing and layout groups |
| Lane hold slack, fast corner | at least 0 | +0.098 ns | same |
| Lane utilization | 52% | 51.2% | lane-route-2 |
| Lane clock insertion (slow) | about 1.3 ns | 1.46 ns (views carry it) | lane-route-2 |
| Lane static IR drop | 1.5% per rail | 0.18% (fed at its pins) | lane sign-off |
| Top setup slack, slow | at least 0 | +0.536 ns, ideal clocks, placed | top-place-1 |
| Channels between partitions | at most 40 um | 39.84 um | top-place-1 |
| Top routing overflow | 0 | 1,101 gcell edges | top-place-1 |
| Flat timing across both levels | at least 0 | not run | |
| DRC and LVS, both levels | clean | not run | |
| Top cells / lane cells | about 17,000 / 14,000 | 21,481 / 9,251 synthesized | first synthesis |

`XBAR_SLOTS` is 32: the top's own logic synthesizes to 21,481 cells at 32
and 12,026 at 16, and 32 is the nearer to the plan's 17,000. The lane is well
below its estimate of 14,000 at 9,251 synthesized and 12,090 placed cells;
nothing was added to reach a size.

## Closed and open

Closed: the specification, interface and review table (`doc/`); the Python
reference model; the RTL of both levels; the self-checking testbench (twelve
runs, passing in the sign-off bench check); the lane flow from synthesis to
GDS and views, with sign-off's logic, timing and layout groups passing on the
routed lane; the top flow through placement; the early sign-off of both
levels; CI.

Open, listed in `signoff/pending`: mutants and coverage, gate-level
simulation, the top's clock tree, routing and GDS, flat timing, DRC and LVS of
both levels, the scan shift simulation and the four-state reset check, and
RTL freeze.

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
| `make top-place` | top through placement into `build/jrx_top/` |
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
