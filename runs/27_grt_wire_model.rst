Run 27: the global router's wire model against extraction
==========================================================

Since run 20 the flow repairs slew, load, setup and hold at global route,
on the global router's parasitics. Its figures and the extracted routed
base still part: run 21 read -0.06 ns at global route and -0.354 ns on the
extracted base, and run 23 (the third SRAM attempt) -0.02 ns and -1.547 ns.
The question was whether the detailed routes detour beyond the global
routes, or whether the estimate gives the same routes too little delay.

Method
------

``scripts/route_correlation.tcl`` (new) reads a routed database, which
keeps the global router's guides, and the slow corner's extraction scaled
as sign-off scales it (``C_UNIT 1.12 PF``). It finds the twenty worst setup
endpoints and times each twice: with the extraction, and with
``estimate_parasitics -global_routing``, as the flow's repair at global
route does. For every net along each extracted worst path it prints the
driver, the wire capacitance under both models, and the global-route,
detailed-route and half-perimeter lengths (``report_wire_length``). It
stops with an error on a database without global routes (seen on
``3_place.odb``), on a path net without a length, and on an unparsed
report.

It was run on two routed bases, each rebuilt in this session and extracted
as ``eco_extract.tcl`` does:

* run 21's, rebuilt by run 26 at 8 threads (global route 5,766,566 um,
  extraction -0.354 ns, TNS -6.63 ns, as in run 21);
* run 23's, rebuilt from a fresh clone at ``df155a3`` at 4 threads (global
  route 5,943,204 um, extraction -1.547 ns, TNS -63.90 ns, as in run 23).

Findings
--------

Along the twenty worst paths, the nets routed 300 um or longer:

.. list-table::
   :header-rows: 1

   * - routed base
     - nets
     - global route / detailed route length
     - detailed route / half-perimeter
     - wire capacitance, platform estimate / extraction
   * - run 21
     - 18
     - 1.11
     - 1.26
     - 0.68 (1,549 / 2,280 fF)
   * - run 23
     - 34
     - 1.06
     - 1.66
     - 0.62 (3,536 / 5,712 fF)

The detailed routes do not detour beyond the global routes: they are 6 to
11% shorter. The estimate lays too little capacitance on the same length.
The platform's ``setRC.tcl`` gives Metal5 0.086 fF/um, an average over
other designs, where this block's extraction gives about 0.2 at the slow
corner. Run 23's regions make the logic nets longer (1.66 times their
half-perimeter, round the macros), so the same error costs more there. Run
23's worst path, from ``cfg_tx_enable`` to ``u_desc_ram.addr_q[6]``::

    driver          wire, estimate / extraction   global route   detailed route   half-perimeter
    sg13g2_buf_1     115.5 / 176.2 fF              936.0 um       853.4 um         378.0 um
    sg13g2_nor3_2     92.3 / 130.3 fF              799.2 um       769.3 um         249.6 um
    sg13g2_nor2_1    104.8 / 147.1 fF              878.4 um       791.4 um         510.2 um
    sg13g2_a21o_1    101.2 / 178.0 fF              972.0 um       947.0 um         424.7 um
    slack            +0.009 ns                     (estimate)       -1.547 ns (extraction)

The flow's repair at global route saw this path as met.

Fitted model
------------

``scripts/grt_rc_fit.py`` (new) measures each net's global-route length on
each layer, with one estimate a layer that has unit capacitance on that
layer alone, and fits per-layer capacitance to the scaled extraction at
each corner by least squares over the signal nets. On run 26's routed base
(equal to run 21's)::

    global-route length 5162605 um over 64047 nets (Metal2 33.9%, Metal3 29.3%, Metal4 16.4%, Metal5 20.3%)
    corner slow (C_UNIT 1.12), 62153 signal nets
      C per layer (fF/um): Metal2 0.1204, Metal3 0.1820, Metal4 0.1702, Metal5 0.1981
        62153 nets, R2 0.9740, rms 33.9% of the mean, median |error| 22.2%, sum +3.37%
      R per layer (ohm/um): Metal2 3.0093, Metal3 1.0406, Metal4 0.8355, Metal5 1.0773, per net 53.1 ohm
        62153 nets, R2 0.7860, rms 47.4% of the mean, median |error| 25.1%, sum -0.00%
    corner fast (C_UNIT 0.88), 62153 signal nets
      C per layer (fF/um): Metal2 0.0946, Metal3 0.1430, Metal4 0.1337, Metal5 0.1556

It writes ``flow/scripts/grt_rc.tcl``: the fitted capacitance by corner,
and the platform's resistance, since the fit of each net's summed
resistors is loose and that sum is not what a path's delay sees. It stops
on a database without global routes (seen on ``3_place.odb``), on global
routes on Metal1, and on a fitted value that is not positive.

The estimate with the fitted model, against extraction, worst setup slack
and TNS:

.. list-table::
   :header-rows: 1

   * - routed base
     - platform estimate
     - fitted estimate
     - extraction
   * - run 21 (the fit's own database)
     - -0.056 / -0.06 ns
     - -0.392 / -9.37 ns
     - -0.354 / -6.63 ns
   * - run 23 (not used in the fit)
     - -0.018 / -0.02 ns
     - -1.455 / -82.47 ns
     - -1.547 / -63.90 ns

On run 23's base the mean slack of the twenty endpoints is +0.407 ns under
the platform's estimate, -0.439 ns under the fitted one and -0.755 ns
extracted; the long nets' wire capacitance is 0.95 of the extraction
instead of 0.62.

Trial on the released design
----------------------------

Branch ``grt-rc`` (``1fe7eb3``, not merged; ``27_grt_wire_model.patch``,
written by ``git diff 74c3a14 1fe7eb3``): ``route_setup.tcl`` sources
``grt_rc.tcl``, so that the repair at global route works on the fitted
model; ``grt_rc.tcl`` joins the routing stage's digest. A fresh clone built
it from synthesis at 4 threads (not the pinned 8: run 26 held 8 threads
beside it). Its placement is therefore not run 21's (global route 5,771,066
um before repair, against 5,766,566).

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (run 26)
     - trial, 4 threads
   * - repair at global route: buffers for slew and load
     - 143 in 113 nets
     - 255 in 211 nets
   * - setup endpoints repaired, buffers, resized
     - 108, 28, 36
     - 134, 28, 36
   * - setup at global route after repair (flow's estimate)
     - 0.000 ns (platform model)
     - -0.154 ns (fitted model)
   * - hold buffers at global route
     - 20
     - 9
   * - detailed route
     - 0 violations
     - 0 violations, 57 min at 4 threads
   * - routed base, extracted, setup WNS / TNS
     - -0.354 / -6.63 ns
     - -0.315 / -2.94 ns
   * - design area
     - 1,901,680 um2
     - 1,904,213 um2
   * - SRAM port nets over 1.5 times
     - 54 of 1,483
     - 56 of 1,483

Total negative slack on the routed base falls by more than half; the worst
endpoint, now ``u_rx.g_vc[1].u_checker.limit_q[1]``, reads -0.315 ns
extracted and +0.022 ns under the fitted estimate, so a gap of about 0.3 ns
remains on the worst paths. Whether the trial needs fewer ECO rounds was
not tried, and nothing past the routed base was built from it.

Not done and not checked
------------------------

* The fitted model is not in the released flow. The trial ran at 4
  threads, so its results would differ at the pinned 8, and it was not
  carried through the ECO, the clock stage or sign-off.
* The fit uses one database. Run 23's base, not used in it, reads within
  0.1 ns at the worst endpoint and 18.6 ns of TNS.
* Resistance stays the platform's; the remaining 0.3 ns on the worst
  paths was not traced.
* The placement and clock-tree stages still estimate from placement with
  the platform's model (run 13 tried a fitted model there).
