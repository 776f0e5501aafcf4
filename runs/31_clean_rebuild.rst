Run 31: release 1.4's layout rebuilt from an empty build folder
================================================================

Release 1.4's database was not one build. Run 29 built it in a fresh clone
at ``88fa0e3`` through ``make clock``, and run 30 continued that build with
``make closing`` at ``4db1417``. The stages before the closing round read
the same scripts at both commits, so their digests stood, but it had not
been shown that ``make`` rebuilds the signed-off database from a checkout.

So this run is ``SIGNOFF_FLAGS="--release -j 12" make signoff`` in a fresh
clone at ``53abcbd`` with an empty build folder, at 8 threads, on a machine
that ran little else besides. The clone was moved to ``70250c0`` while the
ECO rounds ran, and to ``c9620a8`` once the closing round had finished;
the commits between change the abstract's script (antenna areas), the own
checks, the bench and documents, and no script that a flow stage reads, so
every stage digest stayed. The first ``make`` was stopped after the closing
stage, since it had read the old hand-off recipe, and a second ``make
signoff`` at ``c9620a8`` wrote the views, ran the command and ``make
checks``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result against runs 29 and 30
   * - synthesis to detailed routing (``make route``)
     - 65
     - ``1_2_yosys.v`` and ``base/5_route.odb`` equal byte for byte
   * - four ECO rounds (``make eco``)
     - 54
     - ``5_route.odb`` of ``eco1``, ``eco2`` and ``eco`` equal byte for byte
   * - clock stage with five clock layers passes (``make clock``)
     - 84
     - ``6_final.def`` and ``6_final.v`` equal; the odb differs in
       293,923 bytes that the DEF does not carry, and the SPEF only in its
       ``*DATE`` line
   * - closing round (``make closing``)
     - 59
     - ``6_final.def`` and ``6_final.v`` equal; ``6_final.gds`` equal cell
       for cell and shape for shape (klayout's ``LayoutDiff``, 395 cells),
       its bytes differing only in 3,168 bytes of the records' dates

At a fixed thread count the flow repeats, so the release's figures are the
same as run 30's.

Sign-off
--------

The second ``make signoff`` wrote every view again from the rebuilt
database, and the committed views, written from run 30's database, passed
sign-off's ``rebuilt`` comparison unchanged::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  ir           2 of 2 items passed, 673 s
    PASS  drc          3 of 3 items passed, 966 s
    PASS  lvs          12 of 12 items passed, 988 s
    PASS  rtl          6 of 6 items passed, 1941 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS batara_lct: 31 passed; not applicable: frozen, levels, faults

Figures, all equal to run 30's: setup +0.117 ns, hold +0.047 ns, static
IR drop 0.438% (5.26 mV), DRC 0 in the main deck, router violations 0,
wire 4,428,400 um, power 130.36 mW, coverage 100% of lines and 99.43% of
branches. At a release the command runs the twelve bench runs and not
the extra bench. ``core_reset_edges`` was run by hand on the RTL with
sign-off's Verilator options (22 cases at 16 phases each, pass, 0.46 s).

``make checks`` in the same ``make signoff`` (68 minutes for the views, the
command and the checks)::

    PASS rules: clock 0, padding 0, tracks 0 violations
    PASS scan shift, 8 chains, 1446 cycles at 40 ns
    PASS reset_skew: port_reset_exec passed
    PASS clocks
    PASS abstract
    FAIL sram_nets: 50 of 1483 SRAM port nets detailed-routed over 1.5x their half-perimeter, worst 5.06x (u_log_data_ram.u_macro/A_DIN[24])

Every other check passed, with the clock figures of run 30 (``clk`` skew
0.672 ns, mean insertion 1.776 ns, ``s_axi_aclk`` +0.000 ns at the slow
corner and +0.008 ns at the fast, SRAM leads 0.855 to 0.981 ns) and 58.27%
placed utilization. ``sram_nets`` stays in ``signoff/pending``.

A release sign-off on run 30's database at the same commit, in another
clone at 6 threads, ran beside the last two stages and gave the same
SIGNOFF PASS and the same ``make checks`` results (its ``rtl`` check took
3,884 s beside the flow).

Strict antenna reading
----------------------

``make antenna-strict`` (``scripts/antenna_strict.sh``) runs the kit's
antenna deck with diode credit only where a diode of over 0.16 um2 is on a
net, instead of for every device that a higher metal joins to it. On run
30's GDS it took 21 minutes and flagged one net::

    gate (1247.66,1316.245;...): sum_m1_m2 201.4, rules Ant.b_Metal2 ... Ant.b_TopMetal2
    gate (1247.66,1318.21;...): sum_m1_m2 201.4, rules Ant.b_Metal2 ... Ant.b_TopMetal2
    FAIL antenna_strict: 2 gates flagged, 2 over the limit of 200

The two gates are the input fingers of ``hold12771`` (an
``sg13g2_dlygate4sd3_1`` of the flow's hold repair) on ``req_toggle``,
whose driver, the flip-flop ``u_axil_port.req_toggle``, joins the net only
on a higher metal. Its Metal1 and Metal2 come to 201.4 times the gate area
against the kit's limit of 200 (``Ant_b``). The kit's own deck, which
sign-off runs, and OpenROAD's check pass it, since both credit the
driver's diffusion. It is not repaired.

Abstract
--------

The abstract now carries the antenna areas of every signal pin
(``handoff_lef.tcl``): 153 pins with a gate area, 139 with a diffusion
area (outputs, and inputs with an antenna diode inside), and none on the
four unread address inputs. ``targets.py abstract`` sums them again from
the database and the cells' LEF files and fails on a difference (cases
``antenna_gate`` and ``antenna_layer`` of ``make checks-fail``).

The layout picture is ``runs/31_clean_rebuild.png``.
