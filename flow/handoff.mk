# Hand-off views of batara_lct, written from the final database into build/handoff

FLOW_HOME ?= /opt/orfs/flow
RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/batara_lct/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_ROOT ?= /opt/pdk
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# The signed-off database is the closing variant's: the timing ECO's rounds,
# the clock round and the clock layers (make clock), then the closing round
# (make closing)
SIGNED_RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/batara_lct/closing
HANDOFF_ODB ?= $(SIGNED_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(SIGNED_RESULTS)/6_final.gds
HANDOFF_FLOORPLAN ?= $(RESULTS)/floorplan
HANDOFF_DIR ?= $(CURDIR)/build/handoff

# Timing models, constraints and the clock check read the SPEF. On a
# database that is not routed yet, HANDOFF_PARASITICS = estimate writes a
# SPEF estimated from placement under its own name in its place.
HANDOFF_PARASITICS ?= extract

HANDOFF_OPENROAD = timeout 4h openroad -no_init -no_splash -threads 3 -exit
HANDOFF_CORNERS = slow fast typ
HANDOFF_MODES = func shift
HANDOFF_MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(CURDIR)/design.json)

cell_lib_slow = sg13g2_stdcell_slow_1p08V_125C
cell_lib_fast = sg13g2_stdcell_fast_1p32V_m40C
cell_lib_typ = sg13g2_stdcell_typ_1p20V_25C
sram_lib_slow = slow_1p08V_125C
sram_lib_fast = fast_1p32V_m55C
sram_lib_typ = typ_1p20V_25C
handoff_libs = $(PLATFORM_DIR)/lib/$(cell_lib_$(1)).lib $(foreach m,$(HANDOFF_MACROS),$(SRAM_LIB_DIR)/$(m)_$(sram_lib_$(1)).lib)
handoff_cell_lefs = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(HANDOFF_MACROS),$(SRAM_LEF_DIR)/$(m).lef)
handoff_spef = $(HANDOFF_DIR)/batara_lct$(if $(filter estimate,$(HANDOFF_PARASITICS)),.estimated).spef
ifeq ($(filter extract estimate,$(HANDOFF_PARASITICS)),)
$(error HANDOFF_PARASITICS is $(HANDOFF_PARASITICS), not extract or estimate)
endif

.PHONY: handoff handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins handoff-rules

handoff: handoff-gds handoff-lef handoff-lib handoff-netlist handoff-spef handoff-sdc handoff-pins handoff-rules

handoff-gds: $(HANDOFF_DIR)/batara_lct.gds
handoff-lef: $(HANDOFF_DIR)/batara_lct.lef
handoff-lib: $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/batara_lct_$(c).lib $(HANDOFF_DIR)/batara_lct_$(c)_early.lib)
handoff-netlist: $(HANDOFF_DIR)/batara_lct.v $(HANDOFF_DIR)/batara_lct.pg.v
handoff-spef: $(handoff_spef)
handoff-sdc: $(foreach m,$(HANDOFF_MODES),$(HANDOFF_DIR)/batara_lct.$(m).sdc)
handoff-pins: $(HANDOFF_DIR)/batara_lct.pins.csv
handoff-rules: $(HANDOFF_DIR)/batara_lct.rules.rpt

# The views committed under views/ at a release (the abstract, the timing
# models, the pin order and the rules report) each carry a first line or a
# Liberty comment naming the make target that wrote them; sign-off compares
# them with these ([[rebuilt]] in signoff/batara_lct.toml).
generated_by = written by make $(1) from the signed-off database

# Layout
$(HANDOFF_DIR)/batara_lct.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract, checked for open reserved tracks and pin windows before it is kept
$(HANDOFF_DIR)/batara_lct.lef: $(HANDOFF_ODB) flow/scripts/handoff_lef.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_LEF=$@.new HANDOFF_CELL_LEFS="$(handoff_cell_lefs)" \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_lef.tcl >$@.log 2>&1 || (tail -20 $@.log; false)
	sed -i '1i # batara_lct abstract, $(call generated_by,handoff-lef) (flow/scripts/handoff_lef.tcl)' $@.new
	python3 scripts/targets.py abstract --lef $@.new --odb $< --cell-lefs $(handoff_cell_lefs)
	mv $@.new $@

# Netlists
$(HANDOFF_DIR)/batara_lct.v $(HANDOFF_DIR)/batara_lct.pg.v &: $(HANDOFF_ODB) flow/scripts/handoff_netlist.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/batara_lct.v HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/batara_lct.pg.v \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_netlist.tcl >$(HANDOFF_DIR)/batara_lct.v.log 2>&1 || \
	  (tail -20 $(HANDOFF_DIR)/batara_lct.v.log; rm -f $(HANDOFF_DIR)/batara_lct.v $(HANDOFF_DIR)/batara_lct.pg.v; false)

# Parasitics
# The platform has one extraction rules file with one process model, so one
# nominal SPEF is extracted. Each timing model's session writes the copy for
# its corner that sign-off reads (batara_lct_CORNER.spef).
$(handoff_spef): $(HANDOFF_ODB) flow/scripts/handoff_spef.tcl
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_SPEF=$@ HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) HANDOFF_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  HANDOFF_LIBS="$(call handoff_libs,slow)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_spef.tcl >$@.log 2>&1 || (tail -20 $@.log; rm -f $@; false)

# Constraints by mode, standalone, read at the slow corner
$(HANDOFF_DIR)/batara_lct.%.sdc: $(HANDOFF_ODB) flow/constraints/%.sdc flow/scripts/handoff_sdc.tcl $(handoff_spef)
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_MODE=$* HANDOFF_MODE_SDC=flow/constraints/$*.sdc HANDOFF_SDC=$@ \
	  HANDOFF_LIBS="$(call handoff_libs,slow)" HANDOFF_SPEF=$(handoff_spef) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl >$@.log 2>&1 || (tail -20 $@.log; rm -f $@; false)

# Timing models, one session a corner, from the functional constraints
# Each session writes the corner's late model and its early model, which
# holds the earliest clock to output. Make takes the shorter stem, so an
# early model is never read as a corner of its own.
$(HANDOFF_DIR)/batara_lct_%.lib $(HANDOFF_DIR)/batara_lct_%_early.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/batara_lct.func.sdc \
    flow/scripts/handoff_lib.tcl $(handoff_spef)
	@mkdir -p $(@D)
	HANDOFF_ODB=$< HANDOFF_CORNER=$* HANDOFF_LIB=$(HANDOFF_DIR)/batara_lct_$*.lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/batara_lct_$*_early.lib \
	  HANDOFF_SDC=$(HANDOFF_DIR)/batara_lct.func.sdc HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_SPEF=$(handoff_spef) \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_lib.tcl >$(HANDOFF_DIR)/batara_lct_$*.lib.log 2>&1 || \
	  (tail -20 $(HANDOFF_DIR)/batara_lct_$*.lib.log; rm -f $(HANDOFF_DIR)/batara_lct_$*.lib $(HANDOFF_DIR)/batara_lct_$*_early.lib; false)
	for lib in $(HANDOFF_DIR)/batara_lct_$*.lib $(HANDOFF_DIR)/batara_lct_$*_early.lib; do \
	  sed -i '2s|^  comment                        : "";$$|  comment                        : "$(call generated_by,handoff-lib) (flow/scripts/handoff_lib.tcl)";|' $$lib && \
	  sed -n 2p $$lib | grep -q 'make handoff-lib' || { echo "$$lib: no empty comment on line 2 to name its generator"; rm -f $$lib; exit 1; }; \
	done

# Pin order, written from the database and kept once it matches the
# floorplan and the lane block's order
$(HANDOFF_DIR)/batara_lct.pins.csv: $(HANDOFF_ODB) $(HANDOFF_FLOORPLAN)/floorplan.json doc/interface.rst
	@mkdir -p $(@D)
	python3 scripts/targets.py pin-order --odb $(HANDOFF_ODB) --floorplan $(HANDOFF_FLOORPLAN)/floorplan.json --write $@.new
	mv $@.new $@

# Manufacturability rules report of the final database, kept whether or not
# a rule is broken (make check-rules judges it), but only when every rule was
# judged and the report is whole
$(HANDOFF_DIR)/batara_lct.rules.rpt: $(HANDOFF_ODB) flow/scripts/rules_check.tcl flow/scripts/rules_report.tcl flow/constraints/func.sdc
	@mkdir -p $(@D)
	RULES_ODB=$< RULES_LIBS="$(call handoff_libs,slow)" RULES_SDC=flow/constraints/func.sdc RULES_REPORT=$@.new \
	  $(HANDOFF_OPENROAD) flow/scripts/rules_check.tcl >$@.log 2>&1; \
	last=$$(tail -1 $@.log); \
	if ! echo "$$last" | grep -Eq '^(PASS rules: clock 0, padding 0, tracks 0 violations|FAIL rules: clock [0-9]+, padding [0-9]+, tracks [0-9]+ \(rules_report: manufacturability rules broken)'; then \
	  echo "rules report not judged in full: $$last"; rm -f $@.new; exit 1; fi; \
	if ! tail -1 $@.new | grep -Eq '^Summary: clock [0-9]+, padding [0-9]+, tracks [0-9]+$$' || grep -q '^Not judged' $@.new; then \
	  echo "$@.new is cut short or not judged in full"; rm -f $@.new; exit 1; fi
	sed -i '1i # batara_lct manufacturability rules report, $(call generated_by,handoff-rules) (flow/scripts/rules_check.tcl)' $@.new
	mv $@.new $@
