# Batara-LCT

Batara-LCT is the SpaceFibre traffic generator and link conformance tester of
one test port of the link test-set ASIC. It sends descriptor-driven frames
(PRBS-31 or counting payloads, CRC-16) on six virtual channels through a QoS
scheduler and an error injector, and checks the frames that come back:
sequence numbers over a 64-frame window, retries, reordering and losses, and
payload against the expected data, with a mismatch log and statistics. It is
one hardened block, `batara_lct`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros, built with OpenROAD-flow-scripts.

**Not signed off.** Run 11 repaired the routed design in two ECO rounds
and ran a whole `signoff run` on its GDS: setup misses by 0.19 ns on 12
endpoints and one net is 5 fF over its load limit, and the kit's latch-up
DRC deck does not finish within sign-off's time-out. A third round of the
current ECO script, applied to that database, meets setup and hold at
sign-off with one slew miss left. The table says what has been measured
and where.

![placed cells of the run-11 ECO database](runs/11_final.png)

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
| core clock, slow corner, signed off | 137.5 MHz, WNS >= 0 | -0.19 ns, 12 endpoints, after two ECO rounds; +0.045 ns after a third round (`--only` checks, run 11b) | run 11, `4d52f55`; run 11b, `757dfe1` |
| hold, fast and slow corners | WNS >= 0 | 0.040 ns after two rounds, 0.049 ns after three | runs 11, 11b |
| slew, load, fanout | Liberty and SDC limits | one load miss (305 fF against 300) after two rounds; one slew miss (0.62 ns against 0.595) after three | runs 11, 11b |
| size | about 30,000 cells (estimate) | 49,340 logic cells at six VCs; plan corrected | run 05 |
| floorplan | 1.6:1, 52% starting utilization | 2340.96 x 1462.86 um, 51.7% | run 09d |
| static IR drop | 3% per rail | passes (sign-off, base and ECO GDS) | runs 10, 11 |
| LVS, antennas, routing, grid | clean | pass (whole sign-off) | run 11 |
| DRC | no violation | 0 in seven decks; latch-up deck timed out at 180 minutes | runs 10, 11 |
| coverage | 90% of lines and branches | 100% and 99.71% | `ece43ac` |
| mutants | 26 of 30, 14 of 20 in control logic | 27 and 20 | `ece43ac` |
| clock layers above the leaf level (rules report) | Metal4 and Metal5 only | 145 shapes on Metal2 and Metal3 | run 11, `make checks` |
| clock targets (`doc/floorplan.rst`) | skew 0.73 ns, insertion 2.5 ns, s_axi_aclk within 0.10 ns of clk, SRAMs 0.8 to 1.2 ns ahead | skew 0.692, insertion 1.665; s_axi_aclk +0.197 ns, two SRAMs 0.783 and 0.767 ns | run 11, `make checks` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; slack, electrical and DRC open (`runs/signoff.csv`) | run 11 |

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table, the full RTL at six VCs, the reference model and the
self-checking testbench (eleven runs, coverage and mutants pass), the
Murphi models of the receive window, the constraints for both modes, the
flow through detailed routing and GDS with the floorplan, grid, scan
chains, clock trees and manufacturability rules set up by script, a timing
ECO stage on the routed database (`make eco`), the hand-off views
(`make handoff`, `doc/handoff.rst`) and the project's own checks
(`make checks`, each seen to fail on its bad inputs by `make checks-fail`).

The RTL is frozen at `843d13a` (`doc/plan.rst`, section RTL freeze).

Open, each listed in `signoff/pending` with its figure:

- setup timing and one load limit on the two-round ECO database (run 11).
  The ECO now runs three rounds, estimates the nets of the buffers that it
  adds itself and buffers weak drivers on critical paths. A third round of
  an earlier form of it, run by hand on run 11's database (run 11b), meets
  setup and hold at sign-off, and the first round of the current script
  from the base database comes to -0.01 ns (run 11 record). `make eco` has
  not been run end to end in that form;
- DRC: seven of the kit's decks report 0 violations, and the latch-up deck
  (LU.c, LU.c1, one thread) does not finish within sign-off's 180-minute
  time-out on this 3.4 mm2 die;
- clock shapes on Metal2 and Metal3 above the leaf level (rules report),
  left by the detailed router away from the pins;
- the `s_axi_aclk` tree's mean arrival against `clk`'s, and the clock
  lead of two SRAMs (`make checks`).

The SRAM wrappers' read registers are not held in the channel that their
macro faces, so some read-data nets detour round the macro (up to 955 um
for 208 um). The ECO buffers them at the pin.

The pin order has not been accepted by the lane block yet. `make signoff`
has not been run from a clean checkout.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/batara_lct.toml --only lock,design,bench,coverage,mutants`,
the flow through detailed placement, `signoff --early` on the placed
database, and the floorplan check. From a fresh clone with an empty `HOME`
it took 15.5 minutes on this machine without the mutants (commit
`55981b5`); mutants and coverage add about 8 minutes at the command's
default parallelism (measured at `-j 6`, `ece43ac`). `make final` builds the
base GDS, `make eco` repairs timing on the routed database and builds the
signed-off GDS (flow variant `eco`), and `make signoff` runs the whole
sign-off on it, then `make handoff` and `make checks`. `make -C model` runs the Murphi models (Debian package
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
| `scripts/` | floorplan check, scan shift and four-state simulations, targets, layout picture, SRAM net detours (`sram_nets.tcl`) |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification (`plan.rst`), interface, floorplan, hand-off views, model checking, tests, design review |
| `runs/` | run table and run records |
