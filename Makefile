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

.PHONY: all synth floorplan global_place place cts route final eco signoff ci model FORCE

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

# Timing ECO on the routed database: flow variant eco
# The last setup and hold misses are repaired with extracted parasitics,
# and only the changed nets are routed again. Fill and GDS follow as in the
# base variant.
ECO_RESULTS := $(WORK_HOME)/results/ihp-sg13g2/batara_lct/eco
ECO_SETUP_MARGIN ?= 0.05
DIGEST_FILES_eco = $(STAMPS)/route.digest flow/scripts/eco.tcl flow/scripts/rules_setup.tcl
$(STAMPS)/eco.digest: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.digest
	rm -rf $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco ECO_SOURCE_DIR=$(RESULTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
	touch $@

# Sign-off of the final database
signoff: final
	$(SIGNOFF)

# Continuous integration
# The design and bench checks, the flow through legal placement with its
# setup repair, the early sign-off checks and the floorplan check on that
# database. The halos are kept only once the placement is legal.
ci:
	$(SIGNOFF) --only lock,design,bench,mutants
	$(MAKE) place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --floorplan $(RESULTS)/floorplan/floorplan.json

# Murphi models of the receive window and checker pipeline, outside CI
model:
	$(MAKE) -C model

FORCE:
