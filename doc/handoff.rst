Hand-off views
==============

Chip integration gets ``batara_lct`` as a hard block. ``make handoff`` writes
its views from the final database (``6_final.odb`` of the flow variant
``closing``, which ``make closing`` builds after the ECO rounds of ``make
eco`` and the clock stage of ``make clock``)
into ``build/handoff``,
and ``make checks`` holds the block to the targets that the sign-off command
does not measure. Every view is written by a script in ``flow/scripts`` from
the database alone, so the views of one run always belong together.

Views
-----

The abstract, the six timing models, the pin order and the rules report are
also committed under ``views/``, as the chip team takes them at a release.
Each carries the make target that wrote it: a first comment line in the
abstract, the pin order and the rules report, and the library's ``comment``
attribute in each model. Sign-off's ``rebuilt`` check compares each committed
file with the one that ``make handoff`` has just built (``[[rebuilt]]`` in
``signoff/batara_lct.toml``; Liberty figures within 1%), and ``make signoff``
builds the views before it runs the command. The GDS, the netlists and the
SPEF are built and never committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
     - checked by
   * - ``batara_lct.gds``
     - layout, a copy of the ECO variant's ``6_final.gds``
     - ``cp``
     - sign-off (DRC, LVS)
   * - ``batara_lct.lef``
     - abstract with every reserved Metal5 track and a window at each
       signal pin left open
     - ``handoff_lef.tcl``
     - ``targets.py abstract`` before the file is kept
   * - ``batara_lct_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - late timing models, one for each corner, for setup
     - ``handoff_lib.tcl``
     - ``targets.py views`` and ``models``
   * - ``batara_lct_slow_early.lib``, ``_fast_early.lib``, ``_typ_early.lib``
     - early timing models, the same with the earliest clock-to-output, for
       hold
     - ``handoff_lib.tcl``, in the session of the late model
     - ``targets.py models``
   * - ``batara_lct.v``
     - netlist without physical cells (fill, decap, taps)
     - ``handoff_netlist.tcl``
     - ``make checks`` (scan shift, four-state simulation)
   * - ``batara_lct.pg.v``
     - netlist with every cell and the supply connections
     - ``handoff_netlist.tcl``
     - not checked
   * - ``batara_lct.spef``
     - extracted parasitics, nominal
     - ``handoff_spef.tcl``
     - every driver with a load is annotated
   * - ``batara_lct_slow.spef``, ``_fast.spef``, ``_typ.spef``
     - the same parasitics at each corner, capacitance times 1.12, 0.88
       and 1 in the header (``*C_UNIT``), as sign-off reads the kit's
       nominal extraction rules
     - ``handoff_lib.tcl``
     - read by the timing model of the same corner
   * - ``batara_lct.func.sdc``, ``batara_lct.shift.sdc``
     - constraints of each mode, standalone
     - ``handoff_sdc.tcl``
     - every name matches exactly one object, and ``targets.py views``
   * - ``batara_lct.pins.csv``
     - pin order, one line a signal pin, written from the database
     - ``targets.py pin-order``
     - ``targets.py pin-order``, against the floorplan and the lane
       block's order, before the file is kept
   * - ``batara_lct.rules.rpt``
     - violations of each manufacturability rule, clock nets by name
     - ``rules_check.tcl`` (``make handoff-rules``), kept only when every
       rule was judged and the report is whole
     - ``make check-rules``, which judges the database again into
       ``build/checks/rules.rpt`` and fails unless all three rules read zero

The abstract starts from the flow's ``write_abstract_lef
-bloat_occupied_layers``, which covers each used layer with one obstruction,
the block's own pins included. A router that honours the obstruction then
finds no access point on a pin under it (``DRT-0073``), and on Metal5 the
obstruction would also close the chip's tracks. ``handoff_lef.tcl``
therefore edits the written LEF in three steps:

* The Metal5 obstruction is replaced by full-width bands between the reserved
  tracks. Each band stops half a chip wire and the Metal5 spacing short of a
  reserved track (0.34 um on either side of a 1.26 + 1.68 n um track), so a
  chip wire fits on the track and on no other.
* Every signal pin in the database gets a window in the obstruction of its
  own layer, the pin grown by one routing pitch of that layer and clipped at
  the die edge. The obstruction is rebuilt as rectangles with odb's polygon
  sets (``subtractSet``, ``getRectangles``).
* Every signal pin gets the antenna areas of the cells on its net inside the
  block, since the written abstract has none and the chip's antenna check
  would then see no gate behind an input. ``ANTENNAGATEAREA`` is the sum of
  the cells' input gate areas and ``ANTENNADIFFAREA`` the sum of their
  diffusion areas (drivers and antenna diodes), both from the cells' and
  macros' own LEF files and given on the pin's layer. The four unread
  address inputs get neither.

A Metal4 pin (0.2 x 0.8 um at the north or south edge) thus sits in a
1.16 x 1.28 um opening, 0.48 um clear of the obstruction on three sides,
and a Metal3 pin on the west or east edge in a 1.22 x 1.04 um one, 0.42 um
clear. That is more than the 0.24 um spacing that a wide obstruction needs
from a wire running along it for up to 10 um, so a chip wire of minimum
width can enter each pin straight from outside the block. Metal1 and Metal2
carry no pins and stay closed. TopMetal1 is closed between the supply
stripes and open over them: each supply pin shape is cut out of the
TopMetal1 obstruction exactly, so that the chip's vias from its TopMetal2
grid land on the pins. ``targets.py abstract`` fails on a supply pin under
an obstruction and on any other opening in TopMetal1.

The constraints source sign-off's port-budget procedures
(``at_mean_arrival``), which the chip does not have. ``handoff_sdc.tcl``
therefore reads each mode's SDC on the final database with the tree built
and writes it out again with ``write_sdc``. Port delays then carry a
``-reference_pin`` on the register whose clock arrival is nearest the mean at
the slow corner. These pins are named as in the block's own netlist, so a
chip-level SDC must put the instance path in front of them.

Timing models
-------------

Each model is written in an OpenROAD session of its own with only its
corner's Liberty loaded and the corner's copy of the SPEF. With several
corners in one session the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip.

.. list-table::
   :header-rows: 1

   * - model
     - standard cells
     - SRAMs
   * - ``slow``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - ``fast``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
   * - ``typ``
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``

The kit has no fast SRAM view at -40 C, so the fast model pairs the cells at
-40 C with the SRAMs at -55 C.

All three models come from the functional constraints, with two changes
made in a run-time copy. The driving cells of ``clk`` and ``s_axi_aclk`` are
removed, because ``write_timing_model`` would otherwise count them into
every arc (about 25 ps) and the chip would read hold better than it is. The
SDC's 5% derates never reach the model. We wrote the model of the test
database below once with and once without them and got the same arcs, and
the clock-to-output of ``tx_valid`` (5.25 ns at the slow corner) matched a
full timing run without derates to 20 ps. The chip must therefore apply its
own on-chip variation to the instance.

``write_timing_model`` keeps only the latest arrival of each clock-to-output
arc (it has no option for the earliest). On the 66 switching ``tx_data``
bits the earliest arrival is up to 2.35 ns sooner at the slow corner, so a
chip reading only that model would see hold at the lane block better than
it is. Each session therefore writes a second, early model of its corner
(``batara_lct_CORNER_early.lib``, library ``batara_lct_CORNER_early``, cell
``batara_lct``). It is a copy of the late model in which every
clock-to-output table is moved by the earliest arrival less the latest.
Both arrivals are found again in the same session, one launching clock at a
time and without derates or output loads, as ``write_timing_model`` sees the
block. The setup, hold and clock-tree arcs are the same in both files, so
OpenSTA maps the two cells onto each other and uses the early one for
every min delay. The chip reads the pair as the min and max library of the
corner (``read_liberty -corner slow -min`` and ``-max``, or
``define_scene -liberty_min`` and ``-liberty_max``).

For example, the slow models of run 10 give ``clk`` to ``tx_data[58]``
(fall) at 1 fF as 4.514 ns in the late model and 2.162 ns in the early one.

Parasitics
----------

The platform has a single extraction rules file (``rcx_patterns.rules``,
which links to ``IHP_rcx_patterns.rules``) with one process model, so
``handoff_spef.tcl`` writes one nominal SPEF. No corner of the wiring is
claimed. Sign-off takes the slow and fast wiring as the nominal one with
its capacitance times 1.12 and 0.88. ``handoff_lib.tcl`` writes the same
scaled copies (``batara_lct_CORNER.spef``, only the ``*C_UNIT`` line
differs) and times each model with its corner's copy. The hand-off SDC is
written with the nominal SPEF.

On a database that is not routed, ``HANDOFF_PARASITICS=estimate`` writes
``batara_lct.estimated.spef`` from placement in its place. That setting is
only for testing the scripts, and its views must not be handed off.

Own checks
----------

``make checks`` runs the checks below on the same database and hand-off
folder. Each writes ``build/checks/NAME.log``, prints its last line, and
fails when it cannot run (a missing tool, file or document section, an
unparsed line, or a time-out). ``make signoff`` runs them after the sign-off
command.

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - ``rules``
     - the rules report on the final database reads zero on all three rules,
       and every rule is judged (clock trunks routed, padded cells placed)
   * - ``scan_shift``
     - a random pattern shifts through each of the eight chains of
       ``batara_lct.v`` in exactly its length, and chains are balanced
       within 2%
   * - ``xprop_rtl``, ``xprop_netlist``
     - in Icarus, no control output is unknown from the second cycle of reset
       on, in the RTL and in ``batara_lct.v``
   * - ``utilization``
     - core and macro areas as ``floorplan.json`` sized them, starting
       utilization within 1% below 52%, and the placed utilization printed
   * - ``clocks``
     - the clock tree targets of the floorplan document, read from its
       table, one corner in each OpenROAD session
   * - ``bench``
     - ``tx_words_per_cycle`` and ``rx_words_per_cycle`` equal to 2.000 and
       ``grant_to_tx_cycles`` at most 7, from the workload run in the
       sign-off report, which must have been run on this checkout's RTL and
       bench
   * - ``pins``
     - pin edges, layers, places and order against ``floorplan.json``, and
       the pin order file against both
   * - ``pin_order``
     - the pin order file matches the order written again from the
       database, the south edge is in the lane block's order derived from
       ``interface.rst``, and every pin is at its floorplan place
   * - ``abstract``
     - signal pins on their own layers and places, each clear of every
       obstruction by the layer's spacing, Metal1 to Metal4 closed except
       within one pitch of a pin, no Metal5 shape on a reserved track, no
       other Metal5 opening except at a pin, supply pins on TopMetal1 alone
       and nothing on TopMetal2
   * - ``views``
     - the LEF, the netlist and the three models have the floorplan's ports
       and directions, each model is characterised at its corner, and each
       SDC stands alone with its mode's clock period
   * - ``models``
     - every arc of the late and early model of each corner within 1% or
       5 ps of the block timed with the same constraints, libraries and
       corner SPEF: setup, hold and clock insertion in both, the latest
       clock-to-output in the late model and the earliest in the early one

``make checks-fail`` runs ``tests/own_checks_fail.sh``, which gives each
check its bad inputs from ``tests/cases`` (a closed abstract, a pin under an
obstruction, a stale bench report, a broken scan chain, an undriven
``tx_valid``, a removed track obstruction, an early model that holds the
latest clock-to-output, a database without routes and so on), 33 cases in
all. A case counts only when the check fails with the expected reason. The
script lists each case and fails if any check passes.

What has been run
-----------------

The views under ``views/`` are run 31's, written by ``make handoff`` from
its closing database (``6_final.odb`` of the variant ``closing``, the
repaired RTL of ``88fa0e3``), which is release 1.5. Run 31 built it from an
empty build folder, and its DEF, netlist and GDS equal those of run 30
(release 1.4). The checks below ran on it within ``make signoff`` at
``c9620a8``, so that the bench check read that run's sign-off report
(SIGNOFF PASS). Every view was written, including the early timing models
and the three corner copies of the SPEF.

.. list-table::
   :header-rows: 1

   * - check
     - result on run 31's ``6_final.odb`` (variant ``closing``)
   * - rules
     - passes: clock 0, padding 0, reserved tracks 0; all 513 clock trunks
       routed, so every rule is judged (run 29's clock database: 3 clock
       shapes of one net)
   * - scan_shift
     - passes, 8 chains, 1,446 shift cycles at 40 ns
   * - xprop_rtl, xprop_netlist
     - pass, 1,500 cycles and 1,478 beats each
   * - reset_skew
     - passes (``port_reset_exec``)
   * - utilization
     - passes, 58.27% placed utilization
   * - clocks
     - passes, read with the slow and fast scaled SPEFs: mean ``s_axi_aclk``
       less mean ``clk`` +0.000 ns at the slow corner and +0.008 ns at the
       fast, SRAM clock pins 0.855 to 0.981 ns ahead, ``clk`` skew 0.672 ns,
       mean insertion 1.776 ns
   * - bench
     - passes with 2.000, 2.000 and 5 from run 31's whole sign-off report
   * - abstract
     - passes: 281 signal pins, 153 with a gate area and 139 with a
       diffusion area, none different from the sum over the cells on its net
   * - pins, pin_order, views, models
     - pass
   * - sram_nets
     - fails: 50 of 1,483 SRAM port nets routed over 1.5 times their
       half-perimeter, worst 5.06 times (``u_log_data_ram`` ``A_DIN[24]``),
       listed in ``signoff/pending`` after four attempts (runs 12, 22, 23
       and 28)
   * - checks-fail
     - all 35 cases failed with the expected reason (``make checks-fail``,
       on run 30's database and views with the abstract written again)
   * - antenna-strict
     - fails, not part of ``make checks``: on run 30's GDS, which equals run
       31's, one net (``req_toggle`` into ``hold12771``) reads a cumulative
       ratio of 201.4 against the kit's 200 when only diodes on the net
       earn diffusion credit (``make antenna-strict``). The kit's deck in
       sign-off credits the driving flip-flop, which joins above Metal2,
       and passes it.

The abstract and the timing models were then written again with their
present scripts from run 10's routed base database (``6_final.odb`` of the
variant ``base``), into a hand-off folder whose SPEF, netlists and SDC came
from an earlier run of ``make handoff`` on the same database.

.. list-table::
   :header-rows: 1

   * - check
     - result on run 10's ``6_final.odb``
   * - abstract
     - passes: 281 signal pins, 18 windows on Metal3 and 263 on Metal4
       (21 and 266 obstruction rectangles), 870 of 870 reserved tracks open
       (before: all 281 pins under the Metal3 and Metal4 obstructions)
   * - models
     - passes: 832 arcs in each of the six models, all within 1.73 ps
       (before: 132 of 232 clock-to-output arcs up to 2.352 ns later than
       the earliest arrival at the slow corner)
   * - checks-fail
     - all 30 cases failed with the expected reason

In run 11 the clock check read the nominal SPEF at both corners, while
sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast,
so its arrivals were somewhat early at slow and late at fast. It now reads
each corner's scaled copy. The only chip-level
read of the timing models is the one-instance netlist of ``integration.rst``
(section Timing models), and the power netlist has not been checked.
