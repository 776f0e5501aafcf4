# Batara-LCT: RTL to GDS with OpenROAD-flow-scripts, and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

WORK_HOME := $(CURDIR)/build/flow
CONFIG := $(CURDIR)/flow/config.mk
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/base
OBJECTS := $(WORK_HOME)/objects/ihp-sg13g2/batara_lct/base
STAMPS := $(WORK_HOME)/stamps

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK_HOME)
SIGNOFF := signoff run signoff/batara_lct.toml

.PHONY: all synth floorplan global_place place cts route final eco clock closing signoff checks ci model FORCE

all: final

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global_place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

# Stage digests
# Each stage keeps a digest of its variables, its scripts and the stage
# before it. The file is rewritten only when the digest changes, so a stage
# reruns when something that it reads has changed, whatever the file dates.
$(OBJECTS)/vars.sh: FORCE
	$(ORFS) vars >/dev/null

DIGEST_FILES_synth :=
DIGEST_FILES_floorplan = $(RESULTS)/1_2_yosys.v $(wildcard flow/floorplan/*.py flow/floorplan/*.tcl) flow/scripts/rules_setup.tcl
DIGEST_FILES_place = $(STAMPS)/floorplan.digest
DIGEST_FILES_cts = $(STAMPS)/place.digest flow/scripts/rules_setup.tcl flow/scripts/macro_clock.tcl flow/scripts/clock_balance.tcl
DIGEST_FILES_route = $(STAMPS)/cts.digest flow/scripts/rules_setup.tcl
DIGEST_FILES_final = $(STAMPS)/route.digest

$(STAMPS)/%.digest: $(OBJECTS)/vars.sh FORCE
	@mkdir -p $(STAMPS)
	python3 flow/scripts/stage_digest.py --stage $* --vars $(OBJECTS)/vars.sh --root $(CURDIR) --files $(DIGEST_FILES_$*) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A digest that reads an earlier stage's results waits for that stage
$(STAMPS)/floorplan.digest: $(STAMPS)/synth.done
$(STAMPS)/place.digest: $(STAMPS)/floorplan.done
$(STAMPS)/cts.digest: $(STAMPS)/place.done
$(STAMPS)/route.digest: $(STAMPS)/cts.done
$(STAMPS)/final.digest: $(STAMPS)/route.done

# Synthesis: 1_2_yosys.v and 1_synth.odb
$(STAMPS)/synth.done: $(STAMPS)/synth.digest
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan, macros, pins, scan flip-flops and power grid: 2_floorplan.odb
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.digest
	$(ORFS) do-floorplan
	touch $@

# Global placement: 3_3_place_gp.odb
$(STAMPS)/global_place.done: $(STAMPS)/place.digest
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Repair and detailed placement: 3_place.odb
$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree and timing repair: 4_cts.odb
$(STAMPS)/cts.done: $(STAMPS)/cts.digest
	$(ORFS) do-cts
	touch $@

# Global and detailed routing with fill cells: 5_route.odb
$(STAMPS)/route.done: $(STAMPS)/route.digest
	$(ORFS) do-route
	touch $@

# Metal fill, final reports and GDS: 6_final.odb, 6_final.gds
$(STAMPS)/final.done: $(STAMPS)/final.digest
	$(ORFS) do-finish do-gds
	touch $@

# Timing ECO on the routed database: flow variants eco1, eco2, eco3 and eco
# The last slew, load, setup, hold and recovery misses are repaired with
# extracted parasitics, and only the changed nets are routed again. Each
# round reads the one before it and extracts it again, because a round times
# its own new nets on estimates. Run 14 needed four, with -1.74, -0.01,
# +0.04 and -0.22 ns (recovery, behind the reset's sg13g2_buf_1 stages)
# before each. The clock stage (make clock) continues from the last round.
ECO1_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/eco1
ECO2_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/eco2
ECO3_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/eco3
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/eco
ECO_SETUP_MARGIN ?= 0.05
DIGEST_FILES_eco = $(STAMPS)/route.digest flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/rules_setup.tcl
$(STAMPS)/eco.digest: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done

# One round: ECO_ROUND(variant, source results folder)
define ECO_ROUND
	$(ORFS) FLOW_VARIANT=$(1) ECO_SOURCE_DIR=$(2) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) FLOW_VARIANT=$(1) ECO_SOURCE_DIR=$(2) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
endef

$(STAMPS)/eco.done: $(STAMPS)/eco.digest
	rm -rf $(ECO1_RESULTS) $(ECO2_RESULTS) $(ECO3_RESULTS) $(ECO_RESULTS)
	$(call ECO_ROUND,eco1,$(RESULTS))
	$(call ECO_ROUND,eco2,$(ECO1_RESULTS))
	$(call ECO_ROUND,eco3,$(ECO2_RESULTS))
	$(call ECO_ROUND,eco,$(ECO3_RESULTS))
	touch $@

# Clock round on the timing ECO's database: flow variant clock
# One more ECO round (eco.tcl through clock_round.tcl) that first sets the
# clock targets of doc/floorplan.rst on the extracted tree: stages off the
# register port's delay chain, a late SRAM clock leaf made a strong repeater
# half way along its branch wire, and the earliest register moved off a
# trunk net to a leaf net (clock_trim.tcl). Then the clock layers step
# routes again, on Metal4 and Metal5, the clock trunks that the rules report
# finds off those layers, in routing passes of a session each
# (clock_layers.tcl, clock_keepouts.tcl), and a last session places the
# fill. GDS follows.
# The number of passes is not part of the stage digest: after changing it,
# remove $(STAMPS)/clock.digest.
CLOCK_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/clock
CLOCK_LAYERS_PASSES := 1 2 3 4 5

# Clock layers passes, the last session and GDS: CLOCK_LAYERS(variant)
define CLOCK_LAYERS
	for pass in $(CLOCK_LAYERS_PASSES); do \
	  $(ORFS) FLOW_VARIANT=$(1) CLOCK_LAYERS_PASS=$$pass CLOCK_LAYERS_LAST=0 \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_layers.tcl RUN_LOG_NAME_STEM=5_5_clock_layers_$$pass run || exit 1; \
	done
	$(ORFS) FLOW_VARIANT=$(1) CLOCK_LAYERS_PASS=0 CLOCK_LAYERS_LAST=1 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_layers.tcl RUN_LOG_NAME_STEM=5_5_clock_layers_finish run
	$(ORFS) FLOW_VARIANT=$(1) do-finish do-gds
endef
DIGEST_FILES_clock = $(STAMPS)/eco.digest flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/clock_round.tcl \
  flow/scripts/clock_trim.tcl flow/scripts/clock_layers.tcl flow/scripts/clock_keepouts.tcl flow/scripts/rules_report.tcl flow/scripts/rules_setup.tcl
$(STAMPS)/clock.digest: $(STAMPS)/eco.done
clock: $(STAMPS)/clock.done

$(STAMPS)/clock.done: $(STAMPS)/clock.digest
	rm -rf $(CLOCK_RESULTS)
	$(ORFS) FLOW_VARIANT=clock ECO_SOURCE_DIR=$(ECO_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) FLOW_VARIANT=clock ECO_SOURCE_DIR=$(ECO_RESULTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_round.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(call CLOCK_LAYERS,clock)
	touch $@

# Closing round on the clock database: flow variant closing
# Cells on paths short of setup are sized up, SRAM clock leaves that lead
# too little are sized up, and register inputs short of hold get delay
# cells, each timed on the extracted parasitics of the nets as routed and
# with no new net on a long route (closing_round.tcl). The clock layers
# passes then run again on the variant, and GDS follows. Sign-off, the
# hand-off views and the checks read this variant.
CLOSING_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/closing
DIGEST_FILES_closing = $(STAMPS)/clock.digest flow/scripts/eco_extract.tcl flow/scripts/closing_round.tcl \
  flow/scripts/clock_layers.tcl flow/scripts/clock_keepouts.tcl flow/scripts/rules_report.tcl flow/scripts/rules_setup.tcl
$(STAMPS)/closing.digest: $(STAMPS)/clock.done
closing: $(STAMPS)/closing.done

$(STAMPS)/closing.done: $(STAMPS)/closing.digest
	rm -rf $(CLOSING_RESULTS)
	$(ORFS) FLOW_VARIANT=closing ECO_SOURCE_DIR=$(CLOCK_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run
	$(ORFS) FLOW_VARIANT=closing ECO_SOURCE_DIR=$(CLOCK_RESULTS) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/closing_round.tcl RUN_LOG_NAME_STEM=5_4_closing run
	$(call CLOCK_LAYERS,closing)
	touch $@

# Hand-off views, sign-off of the final database, then the project's own checks
# The views come first, since sign-off compares the committed ones with them
# ([[rebuilt]]). The checks run even when the command fails, so that one run
# shows every miss, and the target fails if any step does. A release runs
# SIGNOFF_FLAGS="--release -j 12" make signoff, with the flags in the
# environment: on make's command line they would enter the flow's variables
# and so every stage's digest. The command takes --release or --record, not
# both; the record (runs/signoff.csv) is written by a run of its own.
SIGNOFF_FLAGS ?=
signoff: closing
	status=0; $(MAKE) -k handoff || status=1; $(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; $(MAKE) -k checks || status=1; exit $$status

# Continuous integration
# The design and bench checks, the reset skew simulation, the flow through
# legal placement with its setup repair, the early sign-off checks and the
# floorplan check on that database. The halos are kept only once the
# placement is legal.
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	scripts/reset_skew_sim.sh
	$(MAKE) place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --floorplan $(RESULTS)/floorplan/floorplan.json

# Murphi models of the receive window and checker pipeline, outside CI
model:
	$(MAKE) -C model

FORCE:

# Hand-off views
include flow/handoff.mk

# Own checks on the final database
# Targets that the sign-off command does not measure, the rules report, scan
# shift through every chain and four-state simulation of the RTL and the
# hand-off netlist. Each writes its log to CHECKS_DIR, prints its last line
# and fails when it cannot run.
CHECKS_DIR ?= $(CURDIR)/build/checks
SIGNOFF_REPORT ?= build/signoff/batara_lct/report.json
CHECKS := rules scan_shift xprop_rtl xprop_netlist reset_skew utilization clocks bench pins pin_order abstract views models sram_nets
check_log = >$(CHECKS_DIR)/$(1).log 2>&1; status=$$?; tail -1 $(CHECKS_DIR)/$(1).log; exit $$status

checks: $(addprefix check-,$(CHECKS))

$(CHECKS_DIR):
	mkdir -p $@

# The rules report is a hand-off deliverable: CHECKS_DIR/rules.rpt
check-rules: $(HANDOFF_ODB) | $(CHECKS_DIR)
	RULES_ODB=$< RULES_LIBS="$(call handoff_libs,slow)" RULES_SDC=flow/constraints/func.sdc \
	  RULES_REPORT=$(CHECKS_DIR)/rules.rpt $(HANDOFF_OPENROAD) flow/scripts/rules_check.tcl $(call check_log,rules)

check-scan_shift: $(HANDOFF_DIR)/batara_lct.v | $(CHECKS_DIR)
	python3 scripts/scan_shift_sim.py --netlist $< --work $(CHECKS_DIR)/scan_shift $(call check_log,scan_shift)

check-xprop_rtl: | $(CHECKS_DIR)
	scripts/xprop_sim.sh $(call check_log,xprop_rtl)

check-xprop_netlist: $(HANDOFF_DIR)/batara_lct.v | $(CHECKS_DIR)
	scripts/xprop_sim.sh --netlist $< $(call check_log,xprop_netlist)

check-reset_skew: | $(CHECKS_DIR)
	scripts/reset_skew_sim.sh $(call check_log,reset_skew)

check-utilization: $(HANDOFF_ODB) | $(CHECKS_DIR)
	python3 scripts/targets.py utilization --odb $< --floorplan $(HANDOFF_FLOORPLAN)/floorplan.json $(call check_log,utilization)

check-clocks: $(HANDOFF_ODB) handoff-lib | $(CHECKS_DIR)
	python3 scripts/targets.py clocks --odb $< --spef $(HANDOFF_DIR)/batara_lct_%s.spef $(call check_log,clocks)

check-bench: | $(CHECKS_DIR)
	python3 scripts/targets.py bench --report $(SIGNOFF_REPORT) $(call check_log,bench)

check-pins: $(HANDOFF_ODB) | $(CHECKS_DIR)
	python3 scripts/targets.py pins --odb $< --floorplan $(HANDOFF_FLOORPLAN)/floorplan.json \
	  --pin-order $(HANDOFF_FLOORPLAN)/pin_order.csv $(call check_log,pins)

check-abstract: $(HANDOFF_DIR)/batara_lct.lef | $(CHECKS_DIR)
	python3 scripts/targets.py abstract --lef $< --odb $(HANDOFF_ODB) --cell-lefs $(handoff_cell_lefs) $(call check_log,abstract)

check-views: handoff-lef handoff-lib handoff-netlist handoff-sdc | $(CHECKS_DIR)
	python3 scripts/targets.py views --dir $(HANDOFF_DIR) --floorplan $(HANDOFF_FLOORPLAN)/floorplan.json $(call check_log,views)

check-pin_order: $(HANDOFF_DIR)/batara_lct.pins.csv | $(CHECKS_DIR)
	python3 scripts/targets.py pin-order --odb $(HANDOFF_ODB) --floorplan $(HANDOFF_FLOORPLAN)/floorplan.json \
	  --pin-order $< $(call check_log,pin_order)

check-models: handoff-lib $(handoff_spef) | $(CHECKS_DIR)
	python3 scripts/targets.py models --odb $(HANDOFF_ODB) --dir $(HANDOFF_DIR) $(call check_log,models)

# SRAM port nets routed no longer than 1.5 times their half-perimeter
# (doc/floorplan.rst, SRAM interface registers)
check-sram_nets: $(HANDOFF_ODB) | $(CHECKS_DIR)
	ODB=$< LIMIT=1.5 CSV=$(CHECKS_DIR)/sram_nets.csv $(HANDOFF_OPENROAD) scripts/sram_nets.tcl $(call check_log,sram_nets)

# The kit's antenna deck without diode credit for a driver joined only by a
# higher metal. It takes about 25 minutes on one thread and is not part of
# make checks (doc/handoff.rst).
antenna-strict: $(HANDOFF_GDS) | $(CHECKS_DIR)
	scripts/antenna_strict.sh $< $(CHECKS_DIR)/antenna_strict

# Each own check on its bad inputs from tests/cases, which it must fail
checks-fail: $(HANDOFF_ODB) handoff-lef handoff-lib handoff-netlist handoff-sdc $(handoff_spef) | $(CHECKS_DIR)
	RULES_LIBS="$(call handoff_libs,slow)" CELL_LEFS="$(handoff_cell_lefs)" tests/own_checks_fail.sh $(HANDOFF_ODB) $(HANDOFF_DIR) \
	  $(HANDOFF_FLOORPLAN) $(CHECKS_DIR)/fail $(handoff_spef)

.PHONY: $(addprefix check-,$(CHECKS)) checks-fail antenna-strict
