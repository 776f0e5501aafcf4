# Batara-LCT

Batara-LCT is the SpaceFibre traffic generator and link conformance tester of
one test port of the link test-set ASIC. It sends descriptor-driven frames
(PRBS-31 or counting payloads, CRC-16) on six virtual channels through a QoS
scheduler and an error injector, and checks the frames that come back:
sequence numbers over a 64-frame window, retries, reordering and losses, and
payload against the expected data, with a mismatch log and statistics. It is
one hardened block, `batara_lct`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros, built with OpenROAD-flow-scripts.

**Release 1.5** is the current release. It is release 1.4's layout,
rebuilt by `make signoff` from RTL in a fresh clone with an empty build
folder (run 31, `runs/31_clean_rebuild.rst`): synthesis, the base flow,
the ECO rounds, the clock stage and the closing round gave the same
netlists, DEF and GDS as runs 29 and 30, and `signoff run --release` gave
**SIGNOFF PASS, 31 checks** at `c9620a8` (setup +0.117 ns, hold +0.047 ns,
static IR drop 0.44%, DRC and LVS clean). The commits after it change only
documents, run records and the wording of the pending row, and `v1.5`
marks the last of them. Over release 1.4 it adds the antenna
areas of every signal pin to the abstract, a directed test of the register
port around a core reset (`test=core_reset_edges`) and the interface's
rule that `rst_n` stays low across at least one `s_axi_aclk` edge.

**The design is not signed off.** `make checks` passes every check but
one of the project's own, the SRAM net target (`make check-sram_nets`: 50
of 1,483 SRAM port nets routed over 1.5 times their half-perimeter), which
four attempts have missed and which stands in `signoff/pending` with its
figure and cause (below). The RTL is the one repaired under the freeze
rule at `88fa0e3` for five faults found at the ports (rows P1 to P5 of
`doc/design_review.rst`), each with a test that fails before the repair
and passes after it. The hand-off views under `views/` are run 31's.

Release 1.4 (`v1.4`, runs 29 and 30) was the same layout, built by run 29
through the clock stage and continued by run 30 with the closing round.
Release 1.3 (`v1.3`, `8f502ad`, runs 21 and 26) was the last release of
the RTL before the repairs.
Release 1.2 (`03bd79a`, `v1.2`, run 19) kept every clock trunk on Metal4
and Metal5 with the clock layers passes of `make clock`.
Release 1.1 (`a07fba2`, `v1.1`, run 17) added the clock stage and met the
clock-tree targets, with 76 clock shapes left; release 1.0 (`970f824`,
`v1.0`, run 15) was the first SIGNOFF PASS, built from RTL in a clean
checkout. The kit's extra DRC deck is not run on this block (below), and
the pin order is delivered but not yet accepted by the lane block's owner.

![layout of the run-31 closing database](runs/31_clean_rebuild.png)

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
| core clock, slow corner, signed off | 137.5 MHz, WNS >= 0 | +0.117 ns (releases 1.4 and 1.5, after the closing round; -0.418 ns on run 29's clock database, -0.95 ns on its routed base); release 1.3: +0.077 ns | run 31, `c9620a8` (signoff 1.6d); release 1.4: run 30, `4219e53`; release 1.3: runs 21 and 26 |
| hold, fast and slow corners | WNS >= 0 | +0.047 ns (releases 1.4 and 1.5; -0.0146 ns on run 29's clock database); release 1.3: +0.053 ns | run 31, `c9620a8` |
| slew, load, fanout | Liberty and SDC limits | met | run 31, `c9620a8` |
| size | about 30,000 cells (estimate) | 49,340 logic cells at six VCs; plan corrected | run 05 |
| floorplan | 1.6:1, 52% starting utilization | 2340.96 x 1462.86 um, 51.7% | run 09d |
| static IR drop | 3% per rail | 0.44% (5.26 mV) (sign-off) | run 31, `c9620a8` |
| LVS, antennas, routing, grid | clean | pass (whole sign-off) | run 31, `c9620a8` |
| DRC | no violation | 0 in the kit's main deck; the extra deck (latch-up rules) is not run | run 31, `c9620a8` |
| antennas, strict reading of the kit's deck (`make antenna-strict`) | the kit's limit of 200 | one net at 201.4 (`req_toggle` into `hold12771`), which the kit's deck and sign-off pass; not repaired | run 30's GDS (same layout as run 31's), `70250c0` |
| coverage | 90% of lines and branches | 100% and 99.43% by the bench alone | run 31, `c9620a8` |
| mutants | 26 of 30, 14 of 20 in control logic | 27 and 17 by the bench alone, as a release counts them; 19 of 20 in control logic with the extra bench; the four survivors that no test catches are proven equivalent (`scripts/mutant_proofs.sh`) | run 31, `c9620a8`; extra bench: `signoff --only mutants` on the merged tests |
| clock layers above the leaf level (rules report) | Metal4 and Metal5 only | 0 shapes (3 on run 29's clock database, 76 in release 1.1, 166 in release 1.0); padding and reserved Metal5 tracks 0 | run 31, `make checks` |
| clock targets (`doc/floorplan.rst`) | skew 0.73 ns, insertion 2.5 ns, s_axi_aclk within 0.10 ns of clk, SRAMs 0.8 to 1.2 ns ahead | slow corner, scaled SPEF: skew 0.672, mean insertion 1.776; s_axi_aclk +0.000 ns (fast +0.008); SRAMs 0.855 to 0.981 ns ahead | run 31, `make checks` |
| SRAM port nets (`doc/floorplan.rst`) | routed at most 1.5 times the pins' half-perimeter | **not met**: 50 of 1,483 over, worst 5.06 times (`u_log_data_ram` `A_DIN[24]`); release 1.3: 53, 4.61 times; trials: 7 of 1,482 on a routed base at -1.55 ns (run 23), 8 of 1,482 on a routed base at -0.49 ns whose ECO diverges (run 28) | run 31, `make check-sram_nets`; run 23 at `df155a3`, run 28 at `63fd0ff` |
| sign-off | SIGNOFF PASS | release 1.5: `make signoff` from an empty build folder, `signoff run --release`, SIGNOFF PASS, 31 checks; release 1.4: the same on run 29's build continued by `make closing`; release 1.3: from a clean checkout | run 31, `c9620a8` (signoff 1.6d); release 1.4: run 30, `4219e53`; release 1.3: run 26, `ae6d677`, and run 21, `48f977e`; release 1.2: run 19, `168176d`; release 1.1: run 17, `8f791da`; release 1.0: run 15, `b40065a` |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table, the full RTL at six VCs, the reference model and the
self-checking testbench (twelve runs, and an extra bench of seven directed
tests, four of the repairs, two that catch control mutants and one of the
register port's edges around a core reset, with
`scripts/reset_skew_sim.sh` for the register port reset's two
synchronizers; among them directed tests of where requests meet,
`test=meet`; coverage and mutants pass, and the four surviving mutants
that no test catches are proven equivalent by `scripts/mutant_proofs.sh`), the
Murphi models of the receive window, the constraints for both modes, the
flow through detailed routing and GDS with the floorplan, grid, scan
chains, clock trees and manufacturability rules set up by script, a timing
ECO stage of four rounds on the routed database (`make eco`), a clock
stage (`make clock`) that meets every clock-tree target on the extracted
tree and keeps every clock trunk on Metal4 and Metal5, a closing round
(`make closing`) that adds no buffer on a routed net, sign-off with
`--release` (SIGNOFF PASS: run 15 for release 1.0, run 17 for release
1.1 and runs 21 and 26 for release 1.3, each from an empty build folder,
run 26 on a new machine; run 19 for release 1.2; run 30 for release 1.4;
run 31 for release 1.5, from an empty build folder),
the hand-off views (`make handoff`, `doc/handoff.rst`,
`doc/integration.rst`; the abstract, the timing models, the pin order and the rules report
committed under `views/` and compared by sign-off) and the project's own
checks (`make checks`, each seen to fail on its bad inputs by
`make checks-fail`, 35 of 35 cases on run 30's database, which has the
layout of run 31's; 33 of 33 before the two antenna cases, on runs 21, 26
and 30). The abstract carries the antenna areas of every signal pin.

The RTL was frozen at `843d13a` and changed under the freeze rule at
`88fa0e3` for findings P1 to P5 (`doc/plan.rst`, section RTL freeze).

The kit's extra DRC deck is not run on this block. Its latch-up rules
(LU.c, LU.c1) run flat on one thread and did not finish in 5 h 15 min on
this 3.4 mm2 die, so `signoff/batara_lct.toml` sets
`decks.extra_rules = false`, as a release of this size does anyway. The
kit's main deck runs on every sign-off (runs 21, 26, 30 and 31: 0
violations). A strict reading of its antenna deck (`make antenna-strict`,
21 minutes, not part of `make checks`), which credits a gate with a diode
only where one is on the net, flags one net at a ratio of 201.4 against
200: `req_toggle`, whose driving flip-flop joins it above Metal2, into the
hold delay cell `hold12771`. The kit's deck and sign-off credit the driver
and pass it. It is not repaired.

`signoff/pending` holds one row, the SRAM net target (`sram_nets`), which
dates from release 1.3. Every check of the command passes, and so does
every own check in `make checks` but `check-sram_nets` (run 31: 50 of
1,483 nets over).

At a release the command does not count the extra bench, so the mutant
bars are met by the twelve bench runs alone (27 of 30, 17 of 20 in
control logic). With the extra bench, 95 and 97 of the draw are caught
too (19 of 20). Mutant 100 (`vc_checker.sv:242`, the `seq_q` load
condition) changes no output (`checker_sequence` in
`scripts/mutant_proofs.sh`), but the command still counts it as a
survivor. The test that catches 95 (`stats_clear_stopped`) hits it in 2 of
its 16 trials only (`doc/test.rst`).

Open: the SRAM port nets, after four attempts. A macro's interface
registers belong in front of its pins, and 50 of the 1,483 nets on SRAM
data, address and control pins are routed over 1.5 times their
half-perimeter on release 1.4's database (53 on release 1.3's). On release
1.3's, 44 of them were data-in nets of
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
margins. Each round's repair_design puts `sg13g2_buf_1` buffers on long
nets and times their nets from placement, which left run 29 at -0.418 ns
after the clock stage; the closing round sizes such a buffer on the route
it has (run 30: `wire13337` to drive 2, +0.117 ns). Rounds of `eco.tcl`
after the clock stage only added the next buffer to the same net
(`runs/29_fix_rounds.patch`, which applies at `695bea0`, outside the flow).

The pin order has been delivered (`views/batara_lct.pins.csv`) and has
not been accepted by the lane block's owner yet. `runs/signoff.csv` is run
30's record, written by a `--record --only
slack,placement,routing,power,constrained,exceptions,size,bench` run of its
own on run 30's database, since the command does not take `--record` with
`--release`. Run 31's layout is the same, and the release's `record` check
passed on it.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/batara_lct.toml --only lock,design,bench,coverage,mutants`,
`scripts/reset_skew_sim.sh`,
the flow through detailed placement, `signoff --early` on the placed
database, and the floorplan check. `.ci/run` in a fresh clone with an
empty `HOME`, mutants and coverage included, passed in 15 minutes at
`e0798d3` on the new machine, with the machine to itself (18 minutes at
`cafe2f9` on the old one, beside a flow run of 8 threads), and in 34
minutes at `b700a5d`, with the extra bench's six tests, alone on the
machine. `make final` builds the base GDS, `make eco` repairs timing on the routed database in four rounds,
`make clock` trims the clock tree on the extracted database and routes the
stray clock trunks again (flow variant `clock`), `make closing` sizes the
last cells on the extracted routes and builds the signed-off GDS (flow
variant `closing`), and `make signoff` writes the hand-off views (`make handoff`),
runs the whole sign-off on the GDS and then `make checks`; a release
passes `SIGNOFF_FLAGS="--release -j 12"` in the environment. In run 21,
from a fresh clone and beside other runs, the base flow with its repair at
global route took 47 minutes, the ECO rounds 75, the clock stage with its
five clock layers passes 64, and `make signoff` 38 (the `rtl` check 26 of
them); in run 26, on the new machine, 43, 75, 59 and 36 minutes. In runs
29 and 30, 54, 55 and 88 minutes, and `make closing` 48. In run 31, from
an empty build folder, the base flow took 65 minutes, the ECO rounds 54,
the clock stage 84 and the closing round 59 (a release sign-off on another
database ran beside the last two), and `make signoff` after them 68 (the `rtl` check 32 of them). `make antenna-strict` runs the kit's antenna deck with diode
credit only where a diode is on the net (21 minutes, not part of `make
checks`). `make -C model` runs the Murphi models (Debian package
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
