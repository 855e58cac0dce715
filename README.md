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
A two-lane derivative for a 4-channel DAC of the same family,
`jrx_top_l2`, places two copies of the same released partition under a top
of its own with a 16-slot crossbar and a 256-bit bus.

![The routed top: four lane partitions along the south edge, the top logic in the strip above](doc/images/jrx_top_routed.png)

![The routed two-lane derivative: two lane partitions along the south edge, the top logic in a 230 um strip above](doc/images/jrx_top_l2.png)

**Status: release 3.3 = commit 30b7684, both tops with a second mend of
their shared register port and laid out again, signed off: one
`make signoff` from a clean checkout of 30b7684 gave SIGNOFF PASS for
`jrx_lane`, `jrx_top` and `jrx_top_l2` with every project check of both
products passing (runs/signoff-13.rst).** The register side sees
`core_rst_n` only through a two-stage synchronizer on `reg_clk`, and
*Zarasai-JRX interface* (Resets) states the window this leaves: an
acknowledge at one of the first three `reg_clk` edges after `core_rst_n`
falls can belong to a transfer performed before the reset. The core side's
access term is built from flops that the core reset clears, and its
acknowledge rises one `core_clk` edge after the access, only if the reset
has not reached the port by then. The reset tree reaches the port within
one period of its synchronizer (`make reset-reach`), so a read acknowledged
in the window returns the value from before the reset, whatever order the
reset reaches the register that is read, the port's flops and the register
side's view in. The crossbar counts the output's words with the E of their
release. The lane is release 2.2's layout (DEF 5415ab07), so its timing
figures are 2.2's. Both tops were synthesized and routed again from the
mended RTL (DEFs: top 186ab398, derivative e1364c2d), and every figure
below is 3.3's unless a column names another release. The bench fails a
run on any cycle without `dac_valid` between a release and the next stop,
and runs the twelve tests on both products. `SPEED_GRADE` (150, the
default, or 133) picks the period that a timer checks; the flow always
closes at 150 MHz (`doc/spec.rst`, Speed grades). The verdict lines are in
`runs/signoff/`, written by `make signoff`, and the figures in
`runs/signoff.csv`. The design tools are described in `tools/README.rst`.

The register set-up of the power workload is acknowledged later with the
mend, so the workload lasts 3% longer than in 3.2 and every level's average
power falls with it. The energy of the workload rose 0.4% in the lane and
1.3% in the full link, whose average of 186.03 mW meets the 190 mW target
as sign-off measures it. Spread over 3.2's workload length, the same energy
would average at most 191.7 mW (runs/signoff-13.rst).

### Two-lane derivative `jrx_top_l2`

| Target (specification) | Limit | 3.3, 6.667 ns | 3.2 (cf6e5b0) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | the same | `make signoff` |
| Sample bus throughput | 34.13 Gb/s at 7.5 ns (38.39 at 6.667 ns, the derivative's own goal) | 38.398 Gb/s at 6.667 ns, 34.133 Gb/s at 7.5 ns | the same | sign-off bench, `workload`; `make l2-bench-133` |
| Release latency | at most 7 cycles, equal on both lanes | 6 on both lanes, spread 0, at both periods | the same | sign-off bench; `make l2-bench-133` |
| Latency change across resets and realignment | 0 cycles | 0 | 0 | sign-off goal |
| Cycles without `dac_valid` between a release and its stop | none | none in any run; a one-cycle stall fails all twelve | the same | sign-off bench and faults |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | +0.224 ns (func), +2.268 ns (shift) | +0.200 ns, +2.145 ns | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | +0.064 ns | +0.109 ns | sign-off slack |
| Flat timing at 6.667 ns, both corners and modes | at least 0 | setup +0.074 ns, hold +0.049 ns | the same | `make l2-flat-timing` |
| Flat timing at 7.5 ns, both corners and modes | at least 0 | setup +0.907 ns, hold +0.049 ns | the same | `make l2-flat-timing SPEED_GRADE=133` |
| Die area | at most 2,330,000 um2 (1,874.40 x 1,239.84 um) | 2,253,104 um2, 1,874.40 x 1,202.04 um, strip 230 um | the same | sign-off goals |
| Channel between the partitions | one, at most 40 um | 39.84 um | the same | `make l2-partition-checks` |
| Static IR drop at the top | 1.5% | 0.88% | the same | sign-off ir |
| Partition budgets in both instances | every pin | pass, smallest margin +0.054 ns; lane output loads at most 14.24 of 20 fF | +0.073 ns; 14.06 fF | `make l2-instance-budgets` |
| Partition clocks against the top's mean | 2% of the period (133 ps) | +34 to +78 ps | +43 to +79 ps | `make l2-partition-checks` |
| Core reset at the register port's acknowledge flops | within one core period less 0.5 ns (6.167 ns) of `u_core_reset` (project check) | 1.170 ns slow, 0.468 ns fast | not measured | `make l2-reset-reach` |
| Partition views against flat, both instances | never kinder, at most 30 ps more pessimistic | never kinder, at most 0.006 ns | the same | `make l2-model-vs-flat` |
| Flow and flat timing against sign-off | within 20 ps or a listed cause | 17 ps | 16 ps | `make l2-correlation` |
| Global route before detailed routing | no edge over the adjusted capacity | 0 | 0 | flow's global-route check; runs/floorplan-l2-1.rst |
| Top cells | under 18,000 (locked) | 10,259 routed, 154,591 um2; 6,804 at synthesis | 10,346, 154,917 um2; 6,768 | sign-off size |
| Scan shift through every chain | every register but the spares | 11 chains (8 in the lanes, 3 at the top), 612 shift cycles | the same | `make l2-checks` |
| No unknown output, selects at lane slots 16 to 31 | none, zeros on `dac_data` | none, zeros | the same | `make l2-checks` |
| Coverage, lines and branches of the top | 90% | 731 of 731, 290 of 291 | 729 of 729, 290 of 291 | sign-off coverage |
| Mutants, default draw, all; control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | the same | sign-off mutants |
| Mutant draws 2 and 3 | the same bars | 28 of 30 and 19 of 20, both draws | the same | `make l2-mutant-draws` |
| Power at the workload, 150 / 133.33 MHz | | 86.47 / 77.96 mW (top's own cells 13.31 / 11.96), workload 55.70 us | 88.56 / 81.28 mW (13.47 / 12.26), 53.32 us | `make l2-power` |

The worst paths of the derivative: at sign-off's timing with the lane's
views, setup is set by the SerDes inputs into lane 1 (`lane1_sd_data[10]`
+0.224 ns), whose nets the flow holds from port cell to pin, and by the
register-port read crossing in shift mode (+2.268 ns); hold by a scan hop
between two converter registers of the crossbar (+0.064 ns). The lanes'
flops sit 59 and 78 ps after the top's mean at the slow corner. Flat, setup
and hold are set inside the lanes (+0.074 and +0.049 ns), the paths that set
the full link's. Each reset synchronizer stands beside its west-edge pin with
its two stages side by side, and so does the register side's synchronizer of
`core_rst_n` (`u_reg_port.u_core_ready`).

### Full link `jrx_top`

| Target (specification) | Limit | 3.3, 6.667 ns | 3.2 (cf6e5b0) | Source |
|---|---|---|---|---|
| Sample bus throughput | 68.26 Gb/s (76.8 Gb/s at 150 MHz) | 76.796 Gb/s at 6.667 ns, 68.267 Gb/s at 7.5 ns | the same | sign-off bench, `workload`; `make bench-133` |
| Release latency | at most 7 cycles, equal on every lane | 6 on every lane, spread 0, at both periods | the same | sign-off bench, `doc/integration.rst` |
| Latency change across resets and realignment | 0 cycles | 0 | 0 | sign-off goal |
| Setup, slow corner, max RC, 5% OCV, both modes | at least 0 | lane +0.012 ns, top +0.085 ns | lane +0.012 ns, top +0.066 ns | sign-off slack |
| Hold, fast corner, min RC, both modes | at least 0 | lane +0.049 ns, top +0.111 ns | lane +0.049 ns, top +0.112 ns | sign-off slack |
| Flat timing at 6.667 ns, both corners and modes | at least 0 | setup +0.074 ns, hold +0.049 ns | the same | `make flat-timing` |
| Flat timing at 7.5 ns, both corners and modes | at least 0 | setup +0.907 ns, hold +0.049 ns | the same | `make flat-timing SPEED_GRADE=133` |
| Flow and flat timing against sign-off, 100 worst setup and hold endpoints, both modes and corners | within 20 ps or a listed cause (project check) | lane 3 ps, top 17 ps | the same | `make correlation` |
| Partition views against flat, every path, four instances | never kinder, at most 30 ps more pessimistic (project check) | never kinder, at most 0.006 ns more pessimistic | the same | `make model-vs-flat` |
| Partition port cells | one cell within 30 um of every port but the clock (project check) | 288 ports, farthest 20.5 um | the same | `make partition-checks` |
| Partition budgets in all four instances | every pin | pass at 6.667 ns, smallest margin +0.118 ns; lane output loads at most 16.4 of 20 fF | +0.128 ns; 15.4 fF | `make instance-budgets` |
| Port registers from the mean clock arrival | 3% or 500 ps with macros | lane 423 ps; top 69 ps on `core_clk`, 133 ps on `reg_clk` | lane 423 ps, top 50 ps | sign-off clocks |
| Partition clocks against the top's mean | 2% of the period (133 ps at 6.667 ns) | -65 to +16 ps | -76 to +17 ps | `make partition-checks` |
| Core reset at the register port's acknowledge flops | within one core period less 0.5 ns (6.167 ns) of `u_core_reset` (project check) | 2.873 ns slow, 1.201 ns fast | not measured | `make reset-reach` |
| Partition utilization | at most 52% | 51.04% (50.65% without spare cells) | the same | `make partition-checks` |
| Partition cells and standard-cell area | | 10,906 cells, 204,866 um2 | the same | sign-off size, `make area-report` |
| Top cells and standard-cell area | | 29,293 cells, 407,394 um2; 21,527 at synthesis | 29,156 cells, 405,908 um2; 21,612 | sign-off size |
| Outline goals | lane 826,000 um2, top 4,762,000 um2 | 887.04 x 929.88 um, 3,728.16 x 1,273.86 um | the same | sign-off goals |
| Channels between partitions | at most 40 um | 39.84 um | 39.84 um | `make partition-checks` |
| Static IR drop | 1.5% per rail at each level | lane 0.24%, top 0.88% | the same | sign-off ir |
| Global route before detailed routing | no edge over the adjusted capacity | 0 at both levels | 0 | flow's global-route check |
| Scan shift through every chain | every chain, every register but the spares on one | 20 chains at the top, 4 in the partition | the same | `make checks` |
| No unknown control output after reset | none | none, RTL and lane netlist | none | `make checks` |
| Power at the workload, lane / top, 150 MHz | lane 38.0 mW, top 190.0 mW (targets of the power release) | 36.580 / 186.03 mW, workload 51.44 us | 37.546 / 189.28 mW, 49.92 us | sign-off power |
| Power at the workload, lane / top, 133.33 MHz | | 32.997 / 167.33 mW, workload 56.62 us | 34.513 / 173.39 mW, 54.24 us | `-D grade=133 -D period=7.5` |

The worst paths of the full link: at sign-off's timing, the top's setup is
set by the SerDes inputs into lane 0 (`lane0_sd_data[10]`, +0.085 ns) and
in shift mode by the register-port read crossing (+1.239 ns), its hold by
a scan hop between two bits of bus station 3 (+0.111 ns). The partitions'
clock pins came out between -65 and +16 ps of the top's mean. Synthesis now
puts the register side's holding registers behind seven `reg_clk` gates,
as in release 2.2, so those port registers sit 133 ps after the `reg_clk`
mean. Each converter's output registers take a band under their own pins;
with one band along the edge, the first layout of 3.3 left one register
500 um from its pin and took 0.76 mW more in the top's own cells
(runs/signoff-13.rst). The top's own cells take 4.6% more energy over the
workload than in 3.2, most of it in the crossbar's trunk buffers, whose
routed nets carry 4.9% more capacitance at the same placed length. The
lane's timing figures, its setup of +0.012 ns on the SerDes inputs and its
decoder's result registers 423 ps from the mean among them, are 2.2's, with
the causes in runs/power-2.rst.

Power by class (mW), sign-off's power check on the locked workload at the
typical corner; the 3.2 figures come from the same check on release 3.2's
layout:

| Level and class | 3.3, 150 MHz | 3.2, 150 MHz | 3.3, 133.33 MHz | 3.2, 133.33 MHz |
|---|---|---|---|---|
| Lane: SRAMs | 18.818 | 19.440 | 17.025 | 18.071 |
| Lane: sequential | 10.677 | 10.882 | 9.600 | 9.877 |
| Lane: clock tree | 2.805 | 2.870 | 2.531 | 2.610 |
| Lane: combinational | 4.279 | 4.354 | 3.841 | 3.954 |
| Lane | 36.580 | 37.546 | 32.997 | 34.513 |
| Top's own cells: sequential | 11.014 | 11.083 | 9.808 | 9.978 |
| Top's own cells: clock tree | 4.280 | 4.257 | 3.813 | 3.812 |
| Top's own cells: combinational | 24.414 | 23.759 | 21.726 | 21.544 |
| Top's own cells | 39.708 | 39.099 | 35.346 | 35.334 |
| Top with its four lanes | 186.03 | 189.28 | 167.33 | 173.39 |
| Workload (us) | 51.44 | 49.92 | 56.62 | 54.24 |

The top's power at 133.33 MHz is its own cells timed at that clock with
each partition at its own 133.33 MHz figure, since the sign-off counts each
partition with the power of the partition's last whole run, which is the
150 MHz one.

The testbench of 3.3 on the full link (runs/signoff-13.rst; the mutant
draws from `make mutant-draws` on 30b7684), beside 3.2's
(runs/signoff-12.rst). The derivative's figures are in its own table above:

| Bench figure | 3.3 at 6.667 ns (sign-off) | 3.3 at 7.5 ns (`make bench-133`) | 3.2 at 6.667 ns | 3.2 at 7.5 ns |
|---|---|---|---|---|
| Runs passing | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| Throughput, `workload` | 76.796 Gb/s | 68.267 Gb/s | 76.796 Gb/s | 68.267 Gb/s |
| Release latency, lane spread | 6, 0 | 6, 0 | 6, 0 | 6, 0 |
| Cycles without `dac_valid` between a release and its stop | none; a one-cycle stall fails all twelve | none | the same | none |
| Lines, lane / top | 434 of 434 / 729 of 729 | the same | 434 of 434 / 727 of 727 | the same |
| Branches, lane / top | 170 of 170 / 289 of 290 | the same | 170 of 170 / 289 of 290 | the same |
| Mutants, default draw, lane; top | 30/30, 18/20; 28/30, 19/20 | not run | the same | not run |
| Mutant draws 2 and 3, lane; top | 28/30, 25/30; 29/30, 26/30 | not run | 28/30, 25/30; 29/30, 25/30 | not run |
| `reg_clk` clockings, runs passing (`make bench-phases`) | 132 of 132 | 132 of 132 | 132 of 132 | 132 of 132 |
| Register port's own bench (`make reg-port-bench`) | 10 of 10 with 440 skew trials and 392 register skew trials each, and 10 of 10 failing on each of its three cases | | 10 of 10 with 440 skew trials each, two cases | |

The top's lines grew by two with the register port's `acc_done`. The top's one branch not covered is the hold of the
active selects behind their gate (`jrx_xbar.sv`, the `else` of the copy):
the gate opens only for a copy or a reset in functional mode, so only shift
mode takes it. Of the power release's survivors, `make formal-power-mutants`
proves top 16 and 95 and lane 99 equal to 2.1; lane 107 and lane draw 2's 0
differ at the read path's output (`make formal-power-mutants-differ`), and
of the two only lane draw 2's 0 is caught, in one of the survivor runs
(`remap` at 6.667 ns, `reg_clk` 500 ppm slow); top draw 3's 22 (station 0's
live flag stuck at 0) holds the converter register while lane 0 alone
carries a word, a case that no run of the bench reaches
(`doc/verification.rst`, Mutants).

## Releases

A clone carries no tags, so each release is named by its commit. To build
one, check out its commit in a clean clone and run the target below: every
result is rebuilt from committed files, at the pinned six threads, to the
same routed DEFs as the release record.

| Release | Commit | What it is | Build | Record |
|---|---|---|---|---|
| 3.3 | 30b7684 | both tops with the register port's acknowledge one `core_clk` edge after the access and the converter registers in a band per converter, laid out again; the lane at 2.2's layout | `make signoff`; `make top-final l2-final` for the DEFs | runs/signoff-13.rst |
| 3.2 | cf6e5b0 | both tops with the register port's access term that a core reset can end but never raise, laid out again; the lane at 2.2's layout | `make signoff`; `make top-final l2-final` for the DEFs | runs/signoff-12.rst |
| 3.1 | e071adb | both tops with the crossbar's word count in the E of the output's release and the register side's synchronizer of the core reset, laid out again; the lane at 2.2's layout | `make signoff`; `make top-final l2-final` for the DEFs | runs/signoff-11.rst |
| 3.0 | 3abefe6 | the two-lane derivative `jrx_top_l2` on the released partition, the shared units with a lane-count parameter, the full link at 2.2's layouts | `make signoff`; `make top-final l2-final` for the DEFs | runs/signoff-10.rst |
| 2.2 | 2ffd751 | power recovery: clock gates at both levels and an SRAM read enable, every level laid out again | `make signoff`; `make top-final` for the DEFs | runs/signoff-9.rst |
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
ef44af6), release 1.2 added `EVENT.SYSREF_SEEN` as an ECO, release 1.4
moved that change into the RTL, release 2.2 changed it for power with the
function at the ports unchanged, release 3.1 mended the crossbar's word
count and the register side's view of the core reset in the tops' shared
units, release 3.2 the register port's core-side access term, and release
3.3 its acknowledge, with the lane's RTL unchanged.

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
500 ppm offset of the register clock (`make bench-phases`); the power
release, with the lane at 37.546 mW and the top at 189.34 mW at 150 MHz,
both under their targets, its RTL proved equal to 2.1's unit by unit in both
modes (`make formal-power`), its breakdown of 2.1 (`make power-breakdown`,
runs/power-1.rst) and the hand-off of both grades (`make handoff`,
`make handoff-flat`); the two-lane derivative `jrx_top_l2`, with the shared
units' lane-count parameter (the full link rebuilt to 2.2's netlist and
DEFs), its bench on two lanes with the crossbar maps of DR-10 and DR-14 and
the stall rule of DR-11 on both products, its layout with SIGNOFF PASS, its
project checks, flat timing at both grades, budgets in both instances,
hand-off at both grades and power by class; the crossbar's copy edge after
a write of E and the register side's synchronized view of the core reset,
with the acknowledge window that it leaves stated in the interface, a
`remap` step and a `reset_cut` check on both products and the register
port's own bench with its delayed reset view and its self-test; a core-side
access term that a core reset can end but never raise, so that a read
acknowledged in the window after the reset returns the value from before it
in whatever order the reset reaches `u_req_sync` and the acknowledge
level, with the register port bench's skew trials and their self-test; an
acknowledge one `core_clk` edge after the access, which a core reset that
has reached the port by then withholds, so that the read also returns the
value from before the reset whatever order the reset reaches the register
that is read, the port's flops and the register side's view in, with the
bench's register skew trials, their self-test and the reset reach of both
routed tops (`make reset-reach`, `make l2-reset-reach`); the interface's
timings of the start report, lock loss, the FEC count, the
first `sysref` sample, the register access and the reset cases a driver
needs; CI on all three levels.
Of the mutant survivors, `make formal-mutants` proves lane 26, 98 and 100
and top 25 of draw 3 equal to the design in both modes, and
`bench-saturation` catches top 104 (runs/mutant-draws-2.rst).

Open, each in `signoff/pending` with its figure, taken on release 3.3's RTL
and bench (30b7684):

- Mutant draw 3 catches 25 of 30 at the lane, under the bar of 26, and 26
  of 30 at the top, at the bar (3.2: 25, its survivor 31 now caught in
  `fec`). The default draw leaves top survivors 12 and 16 and, in control
  logic, top 95 and lane 99 and 107. The survivor runs through every period
  and `reg_clk` clocking catch only lane draw 2's 0, in one run. Top 16 and
  95 and lane 99 are proved equal to 2.1 (`make formal-power-mutants`);
  lane 107 and top draw 3's 22 have port effects that no run reaches. Top
  12 and lane 0 are proved equal to the design in functional mode only,
  since in shift mode a disabled lane takes the release unchecked
  (`make formal-release-shift` fails); lane 99's proof ran out of its time;
  top 17 and 18 and lane 2 and 10 change ports only where the interface
  allows or is silent, so no test from the specification catches them; top
  10 and 22 and lane 11 rest on written arguments (runs/mutant-draws-2.rst,
  runs/bench-phases-1.rst, runs/signoff-13.rst).
- The derivative's default draw leaves 29, 93 and 107 (29 of 30, 18 of
  20), and its draws 2 and 3 (28 of 30, 19 of 20 each) leave 15, 22 and 94
  and 15, 17 and 109; the survivor runs catch none of them.
- A `tool:` row: the mutants check's model of either top mis-simulates the
  asynchronous reset that it instruments for a lost-reset mutant of a reset
  synchronizer's second stage, so a clean run fails where the RTL passes
  (3.0's derivative in `reset_cut`, both tops of 3.1 in `window_e8`, and
  the full link again on 3.3 with sign-off 1.6d). Both tops keep `jrx_reset_sync` out of their mutants, and a planted lost reset
  of that stage in the RTL, which both benches fail, stands in
  (`doc/verification.rst`, Two-lane derivative).
- `EVENT.OVERRUN` is not exercised; its bound is proved for every constant E,
  and a change of E rests on the written argument.
- The block carries no metal fill; `make metal-density` gives each layer's
  density for the chip's fill.

Weaknesses found and not mended:

- The full link's core reset synchronizer is placed by the placer, 1.8 and
  2.2 mm east of `core_rst_n` at the west edge with its two stages 340 um
  apart: the asynchronous reset reaches the second stage in 2.15 ns, +4.32 ns
  against its maximum delay of one period (the flow's final shift-mode
  report of signoff-13). The register side's synchronizer of the same port
  stands beside the pin. In the derivative every synchronizer stands beside
  its pin with its stages side by side.
- The power target of 190 mW is met on the workload as sign-off measures it
  (186.03 mW), but that workload now lasts 3% longer than in 3.2, and the
  full link takes 1.3% more energy over it. At equal work the margin to the
  target is not shown: the same energy over 3.2's workload length would
  average at most 191.7 mW.
- The register port's own bench reaches no acknowledge at the third
  `reg_clk` edge of the window and no write performed again after a core
  reset, both of which the interface allows, and none of its register skew
  trials is acknowledged in the window, so their check of the value from
  before the reset runs only on its case ports. It models a late reset view
  as a delay of the whole reset, not as one stage seeing the edge and the
  next not, skews either `u_req_sync` or the register model against the
  rest of the core side, never both and never the port's other flops among
  themselves, and makes no flop metastable.
- The `remap` step's write of `CTRL` that stops the output with a commit
  pending must land two edges before the output boundary. Counted from the
  edge that samples `reg_req`, as the bench's acknowledge check counts, a
  port that used the whole acknowledge limit at 6.667 ns could miss that at
  some `reg_clk` phases; counted from the rise of `reg_req`, as the
  interface says, it cannot.
- The `remap` step for a write of E starts from E = 4 only. Other starting
  values (6 to 3, 5 to 6) were checked only against the reference model, in
  a probe that is not kept.
- In the bench, a stall inside the window of a stop cause whose timing the
  bench cannot predict (the lock-loss steps) is read as that stop. On the
  derivative, `offsets` and the window tests use lanes 0 and 1 of each of
  the full link's lane sets, and its bench has no entry for the partition,
  which is judged in the full link's bench alone.
- The tools' version record that every stage hashes (`build/versions.txt`)
  holds only the timer's version, because the other three tools print
  theirs outside the captured output, so a change of those tools alone does
  not redo the stages.

A risk that no check shows: at 150 MHz the lane's clock-gate enable
`cfg_enable` is checked at the tree's root while its budget counts from the
mean, so a partition tree 0.2 ns deeper than this one's 1.41 ns would miss
it (+0.203 ns at sign-off; runs/grade-150-1.rst, runs/power-2.rst). The
gated registers made the lane's tree 0.06 ns deeper than 2.1's, and the
SerDes inputs' setup, +0.012 ns at sign-off, has little left for a change
of the lane.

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
| `make l2-final l2-flat-timing`, `make l2-views`, `make l2-pictures` | the two-lane derivative routed, GDS, flat timing across both levels; its hand-off views; its pictures |
| `make l2-checks`, `make l2-instance-budgets`, `make l2-model-vs-flat`, `make l2-correlation`, `make l2-power` | the derivative's scan shift, four-state check with selects past lane slot 15, channel and partition clocks, reset reach; budgets in both instances; views against flat; correlation; power by class at both grades, each with its self-test |
| `make l2-bench-133`, `make l2-bench-phases`, `make l2-function`, `make l2-mutant-draws`, `make l2-survivor-phases` | the derivative's bench at 7.5 ns and across the register clock; its function checks; its mutant draws 2 and 3 and every survivor retried |
| `make checks`, `make instance-budgets` | scan shift, four-state reset check, partition checks (utilization, channels, partition clocks, port cells), the core reset's reach to the register port's acknowledge flops (`make reset-reach`); the budgets in all four instances |
| `make handoff`, `make handoff-flat` | the hand-off set in `build/handoff/`; flat timing from it alone |
| `make area-report` | the lane's standard-cell area by kind and module at synthesis and by what made each routed cell, with the slack each added group buys |
| `make grade-cost` | the routed levels and the flat design timed at `SPEED_GRADE`, every endpoint under `COST_SLACK` (0 unless given) in a class with what sets its delay |
| `make model-vs-flat`, `make metal-density`, `make correlation` | the lane's views against flat; metal density; the flow's final timing and flat timing against the last sign-offs of both levels |
| `make signoff` | every level from a clean checkout to GDS, the three sign-offs with their report lines in `runs/signoff/`, the project's own checks of both products, flat timing at both grades, the benches at 7.5 ns and across the register clock, the register port's own bench, the correlations, `formal-power` and the derivative's power at both grades |
| `make formal-power`, `make formal-power-mutants`, `make formal-power-mutants-differ` | the power release's units proved equal to 2.1's, each with a self-test that must fail; the survivors of its units proved equal, and the two that differ shown to |
| `make power-breakdown` | the last sign-offs' power by unit, class and register group, with the SRAM accesses counted on the RTL (`POWER_LANE_DIR`, `POWER_TOP_DIR`, `POWER_SOURCE` name other runs) |
| `make bench-133`, `make bench-phases`, `make bench-aim-selftest` | the sign-off's design, bench and coverage checks at 7.5 ns; the twelve runs at both periods with `reg_clk` nominal, at eight phases and at +-500 ppm, with the phases at which each aimed case was hit; the aim check seen to fail on requests raised a cycle late |
| `make reg-port-bench`, `make reg-port-bench-selftest` | the register port alone with its view of `core_rst_n` delayed by 0 to 6.5 ns and the core reset reaching `u_req_sync` up to 1 ns before or after the rest of the core side, every acknowledge checked against the interface's window and every decision term against the `reg_clk` edges; the same runs failing on each case in `tests/cases/reg_port/` |
| `make bench-xbar16`, `make bench-saturation`, `make bench-occupancy` | the testbench on the 16-slot crossbar; counter saturation; the buffer occupancy checker in every run |
| `make mutant-draws`, `make survivor-phases`, `make formal-occupancy` | mutant draws 2 and 3 at both levels; every survivor of the default draws and draws 2 and 3 through the runs of `bench-phases`; the occupancy proofs (outside CI, about 11 minutes each) |
| `make pictures` | the layout pictures in `doc/images/` |

`build/` is a scratch folder and is never committed.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `top/` |
| `tb/` | the top-level testbench of both products (`JRX_LANES=2` for the derivative) |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC of the lane and both tops |
| `flow/` | floorplan, power grid, scan, clock, routing, extraction and view scripts |
| `scripts/` | the project's own checks, the timing correlation and the path trace |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and their records |
