# Batara-LCT

Batara-LCT is the SpaceFibre traffic generator and link conformance tester of
one test port of the link test-set ASIC. It sends descriptor-driven frames
(PRBS-31 or counting payloads, CRC-16) on six virtual channels through a QoS
scheduler and an error injector, and checks the frames that come back:
sequence numbers over a 64-frame window, retries, reordering and losses, and
payload against the expected data, with a mismatch log and statistics. It is
one hardened block, `batara_lct`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros, built with OpenROAD-flow-scripts.

**The repaired RTL is not signed off.** The RTL changed under the freeze
rule at `88fa0e3` for five faults found at the ports (rows P1 to P5 of
`doc/design_review.rst`: loss time-out sweeps, `LOSS_TIMEOUT` written to 0,
injection entries in a row, and the register port's reset crossings), each
with a test that fails before the repair and passes after it. Run 29
(`runs/29_rtl_repairs.rst`) laid the block out again from synthesis with
release 1.3's flow. Its clock database reads -0.418 ns setup at the slow
corner (41 endpoints, TNS -4.54 ns) and -0.0146 ns hold at the fast corner
(2 endpoints) at sign-off, and stands in `signoff/pending`. Every other
check of the whole sign-off run passed (28 of them, among them LVS, DRC,
IR drop 0.44% and the RTL-to-netlist check) but `record`, which compares
with release 1.3's record, and `rebuilt`, which ran before the views were
written. `make checks` on run 29 misses the rules report (3 clock nets off
Metal4 and Metal5), one SRAM clock lead (0.793 ns, target 0.8) and the SRAM
nets (50 of 1,483 over, worst 5.06 times). One attempt at
ECO rounds after the clock stage made it worse and is kept as
`runs/29_fix_rounds.patch`, outside the flow. The hand-off views under
`views/` are run 29's, from that database, so they are not signed-off
views either.

**Release 1.3** (`v1.3`, `8f502ad`) is the last signed-off release, of the
RTL before the repairs. Run 26 (`runs/26_new_machine_release.rst`) built it
once more on the present machine, and `signoff run --release` gave
**SIGNOFF PASS, 31 checks** at `ae6d677`: setup +0.077 ns, hold +0.053 ns,
static IR drop 0.51% (6.1 mV). Its `make checks` passed every check but the
SRAM net target (`make check-sram_nets`: 53 of 1,483 SRAM port nets routed
over 1.5 times their half-perimeter), which stands in `signoff/pending`.

Release 1.2 (`03bd79a`, `v1.2`, run 19) kept every clock trunk on Metal4
and Metal5 with the clock layers passes of `make clock`.
Release 1.1 (`a07fba2`, `v1.1`, run 17) added the clock stage and met the
clock-tree targets, with 76 clock shapes left; release 1.0 (`970f824`,
`v1.0`, run 15) was the first SIGNOFF PASS, built from RTL in a clean
checkout. The kit's extra DRC deck is not run on this block (below), and
the pin order is delivered but not yet accepted by the lane block's owner.

![layout of the run-29 clock database](runs/29_rtl_repairs.png)

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| transmit throughput | 2.000 words per cycle | 2.000 | bench `test=workload`, `ece43ac` |
| receive throughput | 2.000 words per cycle | 2.000 | bench `test=workload`, `ece43ac` |
| grant to pins | at most 7 cycles | 5 | bench, every frame of every run, `ece43ac` |
| placed timing before RTL freeze | WNS no worse than -0.36 ns | 0.01 ns (ideal clocks) | run 09d, `86d2423` |
| timing after the clock tree | met at both corners | setup 0.00 ns, hold 0.05 ns (flow estimate) | run 09d, `86d2423` |
| SRAM clock ahead of interface registers | about 1 ns (slow corner) | 0.94 to 1.03 ns against a 1.98 ns mean | run 09d, `86d2423` |
| global route | no overflow | 0 | run 09d, `86d2423` |
| detailed route | no violation | 0 (base and each ECO round) | runs 10, 11 |
| core clock, slow corner, signed off | 137.5 MHz, WNS >= 0 | **not met for the repaired RTL**: -0.418 ns, 41 endpoints (run 29, sign-off `--only slack` on the clock database; routed base -0.95 ns); release 1.3: +0.077 ns after four ECO rounds and the clock stage; -0.35 ns on the routed base before the ECO (-1.74 ns before run 20) | run 26, `ae6d677` (run 21: the same; run 19: +0.049) |
| hold, fast and slow corners | WNS >= 0 | **not met for the repaired RTL**: -0.0146 ns, 2 endpoints (run 29); release 1.3: +0.053 ns (+0.018 ns in release 1.0) | run 29 at `88fa0e3`; runs 21 and 26 |
| slew, load, fanout | Liberty and SDC limits | met | runs 21 and 26 |
| size | about 30,000 cells (estimate) | 49,340 logic cells at six VCs; plan corrected | run 05 |
| floorplan | 1.6:1, 52% starting utilization | 2340.96 x 1462.86 um, 51.7% | run 09d |
| static IR drop | 3% per rail | 0.51% (6.1 mV) (sign-off) | runs 21 and 26 |
| LVS, antennas, routing, grid | clean | pass (whole sign-off) | runs 21 and 26 |
| DRC | no violation | 0 in the kit's main deck; the extra deck (latch-up rules) is not run | runs 21 and 26 |
| coverage | 90% of lines and branches | 100% and 99.4% by the bench alone (repaired RTL) | `signoff --only coverage` at `8893d6f`; runs 21 and 26: 100% and 99.71% |
| mutants | 26 of 30, 14 of 20 in control logic | repaired RTL: 27 and 17, with three new control survivors not yet answered (below); release 1.3: 27 and 20, the three survivors proven equivalent (`scripts/mutant_proofs.sh`) | `signoff --only mutants` at `695bea0`; runs 21 and 26 |
| clock layers above the leaf level (rules report) | Metal4 and Metal5 only | 0 shapes (76 in release 1.1, 166 in release 1.0); padding and reserved Metal5 tracks 0 | runs 21 and 26, `make checks` |
| clock targets (`doc/floorplan.rst`) | skew 0.73 ns, insertion 2.5 ns, s_axi_aclk within 0.10 ns of clk, SRAMs 0.8 to 1.2 ns ahead | slow corner, scaled SPEF: skew 0.688 (run 21: 0.674), mean insertion 1.710; s_axi_aclk -0.031 ns (fast -0.011); SRAMs 0.913 to 1.008 ns ahead | run 26, `make checks` |
| SRAM port nets (`doc/floorplan.rst`) | routed at most 1.5 times the pins' half-perimeter | **not met**: 53 of 1,483 over, worst 4.61 times (`u_log_data_ram` `A_DIN[27]`); trials: 7 of 1,482 on a routed base at -1.55 ns (run 23), 8 of 1,482 on a routed base at -0.49 ns whose ECO diverges (run 28) | runs 21 and 26, `make check-sram_nets`; run 23 at `df155a3`, run 28 at `63fd0ff` |
| sign-off | SIGNOFF PASS | repaired RTL: not signed off (run 29, slack in `signoff/pending`); release 1.3: `signoff run --release`, SIGNOFF PASS, 31 checks, from a clean checkout | run 26, `ae6d677` (signoff 1.6d); run 21, `48f977e`; release 1.2: run 19, `168176d`; release 1.1: run 17, `8f791da`; release 1.0: run 15, `b40065a` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table, the full RTL at six VCs, the reference model and the
self-checking testbench (twelve runs and an extra bench of four directed
tests of the repairs, with `scripts/reset_skew_sim.sh` for the register
port reset's two synchronizers; among them directed tests of where
requests meet, `test=meet`; coverage and mutants pass, and the three
surviving mutants are proven equivalent by `scripts/mutant_proofs.sh`), the
Murphi models of the receive window, the constraints for both modes, the
flow through detailed routing and GDS with the floorplan, grid, scan
chains, clock trees and manufacturability rules set up by script, a timing
ECO stage of four rounds on the routed database (`make eco`), a clock
stage (`make clock`) that meets every clock-tree target on the extracted
tree and keeps every clock trunk on Metal4 and Metal5, sign-off with
`--release` (SIGNOFF PASS: run 15 for release 1.0, run 17 for release
1.1 and runs 21 and 26 for release 1.3, each from an empty build folder,
run 26 on a new machine; run 19 for release 1.2), the hand-off views (`make handoff`, `doc/handoff.rst`,
`doc/integration.rst`; the abstract, the timing models, the pin order and the rules report
committed under `views/` and compared by sign-off) and the project's own
checks (`make checks`, each seen to fail on its bad inputs by
`make checks-fail`, 33 of 33 cases on the databases of runs 21 and 26).

The RTL was frozen at `843d13a` and changed under the freeze rule at
`88fa0e3` for findings P1 to P5 (`doc/plan.rst`, section RTL freeze).

The kit's extra DRC deck is not run on this block. Its latch-up rules
(LU.c, LU.c1) run flat on one thread and did not finish in 5 h 15 min on
this 3.4 mm2 die, so `signoff/batara_lct.toml` sets
`decks.extra_rules = false`, as a release of this size does anyway. The
kit's main deck runs on every sign-off (runs 21 and 26: 0
violations).

`signoff/pending` holds five rows. Four are run 29's, on the repaired
RTL: `batara_lct:slack` (setup and hold), `batara_lct:record` (the record
is release 1.3's), `rules` (3 clock nets) and `clocks` (one SRAM lead). The
SRAM net target (`sram_nets`) dates from release 1.3, where every check of
the command passed, and so did every own check in `make checks` but
`check-sram_nets` (runs 21 and 26); run 29 gives 50 of 1,483 nets over.

Open: timing closure of the repaired RTL (run 29). The routed base read
-0.95 ns at extraction against release 1.3's -0.35 ns, the four ECO rounds
and the clock round took it to -0.16 ns, and the clock layers passes left
`u_desc_ram` read data behind a chain of wire buffers whose last
`sg13g2_buf_1` drives 265 fF: -0.418 ns at sign-off. Three ECO rounds on
the clock database (`runs/29_fix_rounds.patch`) chased that net one buffer
at a time and ended at -0.92 ns, so they are not in the flow. The
causes named in runs 27 and 28 (the global-route wire model, new buffers
timed from placement) are what is left to try. The mutant draw changed
with the repaired `vc_checker` lines, and three control survivors
(`stats_counter.sv:215` restart stuck at 0, `vc_checker.sv:288`
`waiting_q` stuck at 1 in the quiet count's restart, `vc_checker.sv:242`
the `seq_q` load condition) have neither a better test nor a proof yet;
the bars pass with them (17 of 20).

Also open: the SRAM port nets, after four attempts. A macro's interface
registers belong in front of its pins, and 53 of the 1,483 nets on SRAM
data, address and control pins are routed over 1.5 times their
half-perimeter on the signed-off database. 44 of them are data-in nets of
`u_log_data_ram`, whose write data registers stand south of `u_record_ram1`
and reach channel B round its west end (up to 4.6 times). Run 12 fenced
whole wrappers into their channels. Run 22 held only the interface
flip-flops in regions, but channel B east could not hold the log data
macro's. Run 23 (`runs/23_sram_regions_channel_b.rst`) gave all eight
macros regions, sized channel B for them (70.22 um) and kept the wrappers'
address registers apart in synthesis. That left 7 of 1,482 nets over the
target on the routed base, all of them mask ties, but the routed base read
-1.55 ns where the flow had read -0.02 ns at global route. Run 27
(`runs/27_grt_wire_model.rst`) found why: the routes follow the global
routes, but the platform's global-route model gives the long logic nets
that the regions make 0.62 of their extracted capacitance (Metal5 0.086
fF/um against about 0.2), so the repair at global route left them alone.
`scripts/grt_rc_fit.py` fits that capacitance to extraction by corner.
Run 28 (`runs/28_sram_regions_grt_rc.rst`), run 23's arrangement with the
fitted model, reached a routed base of -0.49 ns (TNS -5.32 ns) with 8 of
1,482 nets over, all mask ties of `u_inject_ram`; but its ECO diverged
(-0.49, -0.34, -2.98, -2.73 ns at the rounds' entries), because a buffer
that the second round put beside a driver in full channel A was legalized
275 um away, across a macro row, and the round timed its nets from
placement. Runs 24 and 25 held the ties, and broke the placement of the
tree's and hold buffers instead. None of these is in the flow, and the
target stays in `signoff/pending` with the signed-off figure. What is left
is in the ECO (new buffers kept near their target, new nets timed on
global routes) and in the mask ties (one tie for up to eight neighbouring
pins instead of one a pin); neither was tried.

The fitted global-route model alone, on the released arrangement (run 27,
branch `grt-rc`, 4 threads), took the routed base from -0.354 to -0.315 ns
and its TNS from -6.63 to -2.94 ns. It is not in the released flow, which
would need a new release run.

Since repair at global route joined the base flow (run 20), release 1.3's
routed base reads -0.35 ns setup at sign-off's extraction (TNS -6.63 ns),
against -1.74 ns before; the repaired RTL's reads -0.95 ns (run 29). `make eco` still runs four rounds, because each round of
runs 20, 21 and 26 found slew, load, hold or setup work under the flow's
margins.

The pin order has been delivered (`views/batara_lct.pins.csv`) and has
not been accepted by the lane block's owner yet. `runs/signoff.csv` is run
26's record, written by a `--record --only` run of its own on run 26's
database, since the command does not take `--record` with `--release`; the
checks that it left out (bench, size) give figures that the clock stage
does not move, and they are run 14's.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/batara_lct.toml --only lock,design,bench,coverage,mutants`,
`scripts/reset_skew_sim.sh`,
the flow through detailed placement, `signoff --early` on the placed
database, and the floorplan check. `.ci/run` in a fresh clone with an
empty `HOME`, mutants and coverage included, passed in 15 minutes at
`e0798d3` on the new machine, with the machine to itself (18 minutes at
`cafe2f9` on the old one, beside a flow run of 8 threads). `make final` builds the base GDS, `make eco` repairs timing on the routed database in four rounds,
`make clock` trims the clock tree on the extracted database, routes the
stray clock trunks again and builds the signed-off GDS (flow variant
`clock`), and `make signoff` writes the hand-off views (`make handoff`),
runs the whole sign-off on the GDS and then `make checks`; a release
passes `SIGNOFF_FLAGS="--release -j 12"` in the environment. In run 21,
from a fresh clone and beside other runs, the base flow with its repair at
global route took 47 minutes, the ECO rounds 75, the clock stage with its
five clock layers passes 64, and `make signoff` 38 (the `rtl` check 26 of
them); in run 26, on the new machine, 43, 75, 59 and 36 minutes. `make -C model` runs the Murphi models (Debian package
`rumur`). Everything is built under `build/`, which is not part of the
repository.

Tools needed, all from the machine image: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator and Icarus
Verilog.

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | bench inputs written by `model/make_cases.py` |
| `flow/` | constraints by mode, ORFS configuration, floorplan and flow scripts |
| `scripts/` | floorplan check, scan shift, four-state and register port reset skew (`reset_skew_sim.sh`) simulations, targets, layout picture, SRAM net detours (`sram_nets.tcl`), wire-model fits and the global route against extraction (`wire_rc_fit.py`, `grt_rc_fit.py`, `route_correlation.tcl`) |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification (`plan.rst`), interface, floorplan, hand-off views, model checking, tests, design review |
| `runs/` | run table and run records; patches of flow changes that are not in the flow, each applying at the commit its record names (`29_fix_rounds.patch` at `695bea0`) |
