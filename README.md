# Batara-LCT

Batara-LCT is the SpaceFibre traffic generator and link conformance tester of
one test port of the link test-set ASIC. It sends descriptor-driven frames
(PRBS-31 or counting payloads, CRC-16) on six virtual channels through a QoS
scheduler and an error injector, and checks the frames that come back:
sequence numbers over a 64-frame window, retries, reordering and losses, and
payload against the expected data, with a mismatch log and statistics. It is
one hardened block, `batara_lct`, on IHP SG13G2 at 137.5 MHz with eight SRAM
macros, built with OpenROAD-flow-scripts.

**Not signed off.** The first whole `signoff run` on a routed GDS (run 10)
leaves setup timing, slew and load open after one ECO round, and that
round left one clock net without wires. The table says
what has been measured and where.

![routed layout after the ECO, run 10](runs/10_final.png)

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
| detailed route | no violation | 0 (base and ECO) | run 10 |
| core clock, slow corner, signed off | 137.5 MHz, WNS >= 0 | -1.02 ns, 71 endpoints, after one ECO round (sign-off); -1.74 ns before it | run 10 |
| hold, fast and slow corners | WNS >= 0 | met after the ECO (sign-off); -0.09 ns before it | run 10 |
| size | about 30,000 cells (estimate) | 49,340 logic cells at six VCs; plan corrected | run 05 |
| floorplan | 1.6:1, 52% starting utilization | 2340.96 x 1462.86 um, 51.7% | run 09d |
| static IR drop | 3% per rail | passes (sign-off, base and ECO GDS) | run 10 |
| LVS, antennas, routing, grid | clean | pass on the base GDS; the ECO GDS has one open clock net | run 10 |
| DRC | no violation | 0 in seven decks; latch-up deck timed out at 180 minutes | run 10, base GDS |
| coverage | 90% of lines and branches | 100% and 99.71% | `ece43ac` |
| mutants | 26 of 30, 14 of 20 in control logic | 27 and 20 | `ece43ac` |
| sign-off | SIGNOFF PASS | not passed; see `signoff/pending` | run 10 |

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

- setup timing: one ECO round took the routed design from -1.74 ns to
  -1.02 ns at sign-off (71 endpoints), because the buffers that it adds for
  slew and load were timed without wires; a second round is next;
- slew and load: 43 slew and 36 capacitance misses at the slow corner, on
  nets that the ECO's buffers drive and on SRAM read data;
- one clock net that the ECO added at the root of the `s_axi_aclk` tree has
  no wires. The ECO script is corrected and now fails on such a net, but
  it has not been run again;
- DRC: seven of the kit's decks report 0 violations on the base GDS, and
  the latch-up deck had not finished after sign-off's 180-minute limit;
- the sign-off record (`runs/signoff.csv`).

The hand-off views and the own checks were run on the clock-tree database
only, not yet on the routed one. The pin order has not been accepted by
the lane block yet.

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
| `scripts/` | floorplan check, scan shift and four-state simulations, targets, layout picture |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification (`plan.rst`), interface, floorplan, hand-off views, model checking, tests, design review |
| `runs/` | run table and run records |
