# Edgerton-RX build
# Each stage keeps a stamp with a hash of its inputs' contents and runs again
# only when that hash changes, so a fresh checkout with an old build does nothing.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

THREADS ?= 8
TOP = edgerton_rx
RTL_ENGINES := $(shell sed -nE 's/.*localparam int NUM_ENGINES = ([0-9]+);.*/\1/p' rtl/$(TOP).sv)
NUM_ENGINES ?= $(RTL_ENGINES)
BUILD = build
STAMPS = $(BUILD)/stamps

include tools/tools.mk

.PHONY: all tools-present sim synth units floorplan place picture check-floorplan equivalence early ci signoff FORCE
all: place

# Build folder
# The checkout may hold build as a link to a cache; a fresh clone has none, and
# gets a plain folder.
$(BUILD)/.exists:
	@if [ ! -d $(BUILD) ]; then rm -f $(BUILD); mkdir -p $(BUILD); fi
	@touch $@

# Sources
RTL = rtl/edgerton_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(filter-out rtl/edgerton_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Another engine count is built from a copy of the top in its own folder.
ifeq ($(NUM_ENGINES),$(RTL_ENGINES))
SYNTH_DIR = $(BUILD)/synth
SYNTH_RTL = $(RTL)
else
SYNTH_DIR = $(BUILD)/synth/engines$(NUM_ENGINES)
SYNTH_RTL = $(filter-out rtl/$(TOP).sv,$(RTL)) $(SYNTH_DIR)/$(TOP).sv
endif

hash = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-24)
stamp = @mkdir -p $(dir $@); echo '$(1)' | cmp -s - $@ 2>/dev/null || echo '$(1)' > $@

SYNTH_COMMAND_HASH := $(shell echo '$(subst ','',$(value synthesize))' | sha256sum | cut -c1-8)
SYNTH_HASH := $(call hash,$(RTL) tools/synth.tcl constraints/func.sdc)-$(SYNTH_COMMAND_HASH)-$(NUM_ENGINES)
FLOW_FILES = $(sort $(wildcard flow/*.tcl)) flow/config.mk constraints/func.sdc
FLOOR_HASH := $(SYNTH_HASH)-$(call hash,$(FLOW_FILES))
PLACE_HASH := $(FLOOR_HASH)

$(STAMPS)/synth-engines$(NUM_ENGINES): FORCE | $(BUILD)/.exists
	$(call stamp,$(SYNTH_HASH))
$(STAMPS)/floorplan: FORCE | $(BUILD)/.exists
	$(call stamp,$(FLOOR_HASH))
$(STAMPS)/place: FORCE | $(BUILD)/.exists
	$(call stamp,$(PLACE_HASH))

# Simulation
# Every run of the bench in Verilator with the kit's models, as sign-off runs them.
sim: | $(BUILD)/.exists
	signoff run signoff/$(TOP).toml --only bench

# Synthesis
$(SYNTH_DIR)/$(TOP).sv: rtl/$(TOP).sv
	mkdir -p $(dir $@)
	sed -E 's/(localparam int NUM_ENGINES = )[0-9]+;/\1$(NUM_ENGINES);/' $< > $@
	grep -q 'NUM_ENGINES = $(NUM_ENGINES);' $@

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth-engines$(NUM_ENGINES) $(filter $(SYNTH_DIR)/%,$(SYNTH_RTL))
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL),constraints/func.sdc,0) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log
	@if grep -E 'SDC-002' $(SYNTH_DIR)/synth.log; then echo "synthesis: a constraint matches nothing"; exit 1; fi

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/units.txt: $(STAMPS)/synth-engines$(NUM_ENGINES) $(filter $(SYNTH_DIR)/%,$(SYNTH_RTL))
	mkdir -p $(SYNTH_DIR)/units
	$(call synthesize,$(SYNTH_DIR)/units,$(SYNTH_RTL),constraints/func.sdc,1) > $(SYNTH_DIR)/units/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/units/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(SYNTH_DIR)/units/$(TOP).units.v > $@
	cat $@

units: $(SYNTH_DIR)/units.txt

# Layout through detailed placement
FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(ROUTER_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(TOP).v) NUM_CORES=$(THREADS)

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(SYNTH_DIR)/$(TOP).v
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) floorplan > $(FLOW_WORK)/floorplan.log 2>&1 || { tail -n 30 $(FLOW_WORK)/floorplan.log; exit 1; }

$(FLOW_RESULTS)/3_place.def: $(STAMPS)/place $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_REPORTS)/3_*
	$(FLOW_MAKE) place > $(FLOW_WORK)/place.log 2>&1 || { tail -n 30 $(FLOW_WORK)/place.log; exit 1; }
	@if grep -E 'there is no (instance|pin|port|net|clock) ' $(FLOW_WORK)/floorplan.log $(FLOW_WORK)/place.log; then \
		echo "layout: a constraint matches nothing"; exit 1; fi
	cat $(FLOW_REPORTS)/3_place_slack.rpt $(FLOW_REPORTS)/3_place_repaired_slack.rpt

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.def

# Picture of the placed chip
$(FLOW_WORK)/$(TOP)_placed.png: $(FLOW_RESULTS)/3_place.def scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) \
		openroad -exit scripts/layout_image.tcl > $(FLOW_WORK)/picture.log 2>&1

picture: $(FLOW_WORK)/$(TOP)_placed.png

# Floorplan and scan targets
check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk \
		--report $(FLOW_REPORTS)/floorplan_check.rpt

# Equivalence of the placed netlist with the RTL
EQUIVALENCE_DIR = $(BUILD)/equivalence
equivalence: $(FLOW_RESULTS)/3_place.def
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(EQUIVALENCE_DIR)/in/ref.v,$(SYNTH_RTL)) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(call equivalence_netlist,$(FLOW_RESULTS)/3_place.v,$(EQUIVALENCE_DIR)/in/net.v)
	$(call equivalence_stages,$(SYNTH_DIR)/stages,$(EQUIVALENCE_DIR)/in/stages)
	echo "$$equivalence_job" > $(EQUIVALENCE_DIR)/job.yaml
	$(call check_equivalence,$(EQUIVALENCE_DIR))

# Sign-off
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $(FLOW_RESULTS)/3_place.def

signoff:
	signoff run signoff/$(TOP).toml

tools-present:
	@for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; done

ci: tools-present | $(BUILD)/.exists
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(THREADS)
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

FORCE:
