Runs
====

Every run that decided something. Slack is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.22 ns setup uncertainty, from the flow's own
report of that stage; hold is the flow's figure over both corners. Placed
figures before the clock tree use ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - `01 <01_trial_vc8.rst>`_
     - ``17bbb9a`` and receive RTL of ``a840676``
     - detailed placement
     - -1.16
     - -116
     - not judged
     - not run
     - not run
     - 1.19
   * - `02 <02_vc6_cts.rst>`_
     - ``0f7cec4`` with the control fixes in progress
     - clock tree
     - -1.17
     - -118
     - -2.25
     - not run
     - not run
     - 1.16
   * - `03 <03_first_route.rst>`_
     - ``0f7cec4`` RTL, ``bf89301`` flow
     - global route (stopped, GRT-0232)
     - -1.02 after the tree
     - -75.7
     - 641 hold buffers, 267 endpoints left
     - 0 first pass; congestion after repair
     - not run
     - 1.11
   * - `04 <04_place_vc6.rst>`_
     - ``916d035``
     - detailed placement with repair
     - -0.37
     - -20.1
     - not judged (ideal clocks)
     - not run
     - not run
     - 1.06
   * - `05 <05_place_fixed.rst>`_
     - ``7423a70``
     - detailed placement with repair
     - -0.10
     - -0.10
     - not judged (ideal clocks)
     - not run
     - not run
     - 1.09
   * - `06 <06_mutants.rst>`_
     - ``064d2ad``
     - mutants (bench on the RTL as Yosys reads it)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `07 <07_clock_tree.rst>`_
     - ``5a898d6`` RTL, ``de9fa16`` flow
     - global route (stopped, GRT-0116)
     - -0.01 after the tree
     - not read
     - 0.05, 201 hold buffers
     - 19 on the first pass
     - not run
     - 1.90 (design area with macros)
   * - `08 <08_channel_mouth.rst>`_
     - ``843d13a`` RTL, ``a6523f2`` flow
     - global route (stopped, GRT-0116)
     - 0.01 after the tree
     - not read
     - 0.05, 219 hold buffers
     - 3 (Metal5, one channel mouth)
     - not run
     - not read
   * - `09 <09_channel_b.rst>`_
     - ``843d13a`` RTL, floorplan of this run
     - global route, no overflow (09d)
     - 0.00 after the tree, -1.40 at global route
     - -34.1 at global route
     - 0.05, 209 hold buffers
     - 0 (09d); 5, 10 and 120 in 09a to 09c
     - not run yet
     - 1.89 (design area with macros)
   * - `10 <10_first_full_pass.rst>`_
     - ``843d13a`` RTL, ``86d2423`` flow with the ECO stage
     - GDS after one ECO round; whole sign-off
     - -0.42 after the ECO (flow's report); -1.74 before it (sign-off)
     - -0.84 after the ECO
     - met after the ECO; -0.09 before it (sign-off, fast corner)
     - 0
     - 0 (router); sign-off DRC see the record
     - 1.90 (design area with macros)
   * - `11 <11_eco_rounds.rst>`_
     - ``843d13a`` RTL, ``4d52f55`` flow (two ECO rounds)
     - GDS after two ECO rounds; whole sign-off
     - -0.19 (sign-off); -1.74 before the ECO
     - -0.71 (sign-off)
     - 0.04 (sign-off, fast corner)
     - 0
     - 0 (router); sign-off DRC see the record
     - 1.90 (design area with macros)
   * - `11b <11_eco_rounds.rst>`_
     - ``757dfe1`` ECO script, by hand on run 11's database
     - GDS after a third ECO round; sign-off ``--only`` timing
     - +0.045 (sign-off)
     - 0
     - 0.049 (sign-off)
     - 0
     - 0 (router)
     - 1.90
   * - `12 <12_fences.rst>`_
     - ``757dfe1`` with ``12_fences.patch`` (not merged), 4 threads
     - global route (GRT-0116, measured with ``-allow_congestion``)
     - -7.89 at global route
     - -60.3
     - -0.47 at global route
     - 76
     - not run
     - 1.19 (standard cells)
   * - `13 <13_base_flow.rst>`_
     - ``843d13a`` RTL, ``13_base_flow.patch`` on ``04bed39`` (not merged), 8 threads
     - global route (13a to 13c); 13c routed and extracted
     - 13c: -0.62 (platform model) and -2.22 (fitted) at global route; -1.89 extracted
     - -5.3 and -107.3; -59.3 extracted
     - -0.09 extracted
     - 0
     - 0 (router, 13c)
     - not read
   * - `14 <14_signoff.rst>`_
     - ``843d13a`` RTL, ``0036b07`` (four ECO rounds)
     - GDS after four ECO rounds; whole sign-off, SIGNOFF PASS
     - +0.050 (sign-off); -1.74 before the ECO
     - 0 (sign-off)
     - 0.018 (sign-off)
     - 0
     - 0 (main deck; extra deck not run)
     - 1.90 (design area with macros)
   * - `15 <15_release.rst>`_
     - ``843d13a`` RTL, ``62cd4eb`` (flow) and ``b40065a`` (release candidate), clean checkout, 8 threads
     - GDS after four ECO rounds; whole sign-off with ``--release``, SIGNOFF PASS
     - +0.050 (sign-off); -1.74 before the ECO
     - 0 (sign-off)
     - 0.018 (sign-off)
     - 0
     - 0 (main deck; extra deck not run)
     - 1.90 (design area with macros)
   * - `16 <16_clock_round.rst>`_
     - ``843d13a`` RTL, ``16_clock_round.patch`` on ``0649bbf`` (not merged), 6 threads
     - one clock round on run 14's ECO database, routed and extracted
     - +0.050 (sign-off slack check)
     - 0 (sign-off)
     - 0.053 (sign-off)
     - 0
     - 0 (router); sign-off DRC not run
     - 1.90 (design area with macros)
   * - `17 <17_clock_stage.rst>`_
     - ``843d13a`` RTL, ``8f791da`` (clock stage), empty build folder, 8 threads
     - GDS after four ECO rounds and the clock stage; whole sign-off with ``--release``, SIGNOFF PASS, 31 checks
     - +0.050 (sign-off); -1.74 before the ECO
     - 0 (sign-off)
     - 0.053 (sign-off)
     - 0
     - 0 (main deck; extra deck not run)
     - 1.90 (design area with macros)
   * - `18 <18_landing_bands.rst>`_
     - ``18_landing_bands.patch`` on ``970f824`` (not merged), 6 threads
     - detailed routing of the base variant, the clock layers step on a copy, and ECO rounds 1 and 2 (stopped in round 3)
     - -2.11 before the ECO (extracted); -0.52 before round 3
     - not read
     - not read
     - 0
     - 0 (router); sign-off not run
     - not read
   * - `19 <19_clock_keepouts.rst>`_
     - ``843d13a`` RTL, ``e4c6db8`` (clock layers passes) and ``168176d`` (release candidate), run 17's base and ECO databases, 8 threads
     - GDS after the clock stage with five clock layers passes; whole sign-off with ``--release``, SIGNOFF PASS, 31 checks
     - +0.049 (sign-off); -1.74 before the ECO
     - 0 (sign-off)
     - 0.053 (sign-off)
     - 0
     - 0 (main deck; extra deck not run)
     - 1.90 (design area with macros)
   * - `20 <20_grt_repair.rst>`_
     - ``20_grt_repair.patch`` on ``e4c6db8``, merged as ``78815dc``; views ``998439d``; 6 and 8 threads
     - base with repair at global route, four ECO rounds and the clock stage to GDS; whole sign-off with ``--release``, SIGNOFF PASS, 30 checks (lock not applicable)
     - +0.077 (sign-off); -0.35 before the ECO (extracted)
     - 0 (sign-off); -6.63 before the ECO
     - 0.053 (sign-off)
     - 0
     - 0 (main deck; extra deck not run)
     - 1.90 (design area with macros)
   * - `21 <21_clean_checkout.rst>`_
     - ``78815dc`` (flow) and ``48f977e`` (sign-off), fresh clone, empty build folder, 8 threads
     - RTL to GDS with four ECO rounds and the clock stage; whole sign-off with ``--release``, SIGNOFF PASS, 31 checks
     - +0.077 (sign-off); -0.35 before the ECO (extracted)
     - 0 (sign-off); -6.63 before the ECO
     - 0.053 (sign-off)
     - 0
     - 0 (main deck; extra deck not run)
     - 1.90 (design area with macros)
   * - `22 <22_sram_iface_regions.rst>`_
     - ``22_sram_iface_regions.patch`` on ``998439d`` (not merged), 6 threads
     - global route, with the SRAM interface flip-flops held in regions in front of their macros' pins
     - 0.00 (global route)
     - 0.00
     - 0.051
     - 0
     - not run
     - 1.90 (design area at global route)
   * - `23 <23_sram_regions_channel_b.rst>`_
     - ``df155a3`` on the branch ``channel-b-rows`` (not merged), fresh clone, 8 threads
     - RTL to the clock round, with every SRAM's interface flip-flops in a region in front of its pins and channel B sized for them; no sign-off
     - -0.02 (global route); -1.55 before the ECO, -0.88 after the clock round (extracted, no OCV)
     - -63.90 before the ECO, -78.85 after the clock round
     - 0.05 (clock round entry, extracted)
     - 0
     - 0 (detailed route)
     - 1.90 (design area at global route)
   * - `24 <24_tie_rows.rst>`_
     - ``151dbef`` on ``channel-b-rows`` (not merged), fresh clone, 8 threads
     - global route, with the mask ties held in rows beyond the regions
     - -0.52 (global route)
     - not judged
     - 0.035
     - 0
     - not run
     - not judged
   * - `25 <25_tie_lock.rst>`_
     - ``65e4491`` on ``channel-b-rows`` (not merged), fresh clone, 8 threads
     - global route, with the ties fixed from the clock tree on
     - -1.56 (global route)
     - not judged
     - 0.053
     - 0
     - not run
     - not judged
   * - `26 <26_new_machine_release.rst>`_
     - ``a5ffb09`` (flow, release 1.3) and ``ae6d677`` (views), fresh clone on a new machine, empty build folder, 8 threads
     - RTL to GDS with four ECO rounds and the clock stage; whole sign-off with ``--release`` (signoff 1.6d), SIGNOFF PASS, 31 checks
     - +0.077 (sign-off); -0.35 before the ECO (extracted)
     - 0 (sign-off); -6.63 before the ECO
     - 0.053 (sign-off)
     - 0
     - 0 (main deck; extra deck not run)
     - 1.90 (design area with macros)
   * - `27 <27_grt_wire_model.rst>`_
     - ``1fe7eb3`` on ``grt-rc`` (not merged), fresh clone, 4 threads
     - detailed route, with the global-route estimate's capacitance fitted to extraction
     - -0.15 (global route, fitted model); -0.315 routed base (extracted)
     - -2.94 routed base (extracted)
     - 0.050 (global route)
     - 0
     - 0 (detailed route)
     - 1.90 (design area at global route)
   * - `28 <28_sram_regions_grt_rc.rst>`_
     - ``63fd0ff`` on ``channel-b-grt-rc`` (not merged), run 23's clock-tree database rebuilt at 4 threads
     - four ECO rounds, with run 23's SRAM regions and the fitted global-route model; no clock stage, no sign-off
     - -0.007 (global route, fitted model); -0.49 routed base; -2.98 at the third ECO round's entry (extracted)
     - -5.32 routed base; -893.90 at the third round's entry
     - 0.05 (third round's entry, extracted)
     - 0
     - 0 (detailed route)
     - 1.90 (design area at global route)
   * - `29 <29_rtl_repairs.rst>`_
     - ``88fa0e3`` (repaired RTL, release 1.3's flow), fresh clone, empty build folder, 8 threads; last rounds of ``runs/29_fix_rounds.patch``
     - RTL to GDS with four ECO rounds and the clock stage; sign-off (not ``--release``) on the clock database; three rounds after it, not kept
     - -0.418 (sign-off, clock database); -0.95 routed base (extracted); -0.92 after the last rounds
     - -4.54 (sign-off); -17.19 routed base
     - -0.0146 (sign-off)
     - 0
     - 0 (detailed route)
     - 1.91 (design area with macros)
   * - `30 <30_closing_round.rst>`_
     - ``4db1417`` (closing round) on run 29's build; release sign-off at ``4219e53``
     - closing round on run 29's clock database, clock layers passes, GDS; ``signoff run --release``
     - +0.117 (sign-off); +0.12 estimated by the round before routing
     - 0 (sign-off)
     - +0.047 (sign-off)
     - 0
     - 0 (detailed route, main DRC deck)
     - 1.91 (design area with macros)
   * - `31 <31_clean_rebuild.rst>`_
     - ``53abcbd`` (release 1.4's flow), fresh clone, empty build folder, 8 threads; views and sign-off at ``c9620a8``
     - RTL to GDS with four ECO rounds, the clock stage and the closing round; ``make signoff`` with ``--release``
     - +0.117 (sign-off)
     - 0 (sign-off)
     - +0.047 (sign-off)
     - 0
     - 0 (detailed route, main DRC deck)
     - 1.91 (design area with macros)
