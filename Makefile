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
include tools/gatesim.mk

.PHONY: all tools-present sim synth units floorplan place cts grt route repair finish scan-chains scan-flush reset-x current-density power-maps power-groups worst-paths fill-windows cell-account clock-report script-tests antenna-strict gds views views-commit pinout picture check-floorplan equivalence early ci own-checks signoff power-window FORCE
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
FLOOR_FILES = flow/config.mk flow/pad_ring.tcl flow/floorplan.tcl flow/monitor.tcl flow/monitor_keepout.tcl \
	flow/scan_replace.tcl flow/macro_place.tcl flow/pdn.tcl flow/power_ring.tcl flow/tracks.tcl constraints/func.sdc
FLOOR_HASH := $(SYNTH_HASH)-$(call hash,$(FLOOR_FILES))
PLACE_HASH := $(FLOOR_HASH)-$(call hash,flow/scan_stitch.tcl flow/place_report.tcl)
CTS_HASH := $(PLACE_HASH)-$(call hash,flow/clock.mk flow/cts.tcl)-$(ROUTER_FLOW_HASH)
ROUTE_HASH := $(CTS_HASH)-$(call hash,flow/route.mk flow/global_route.tcl)
ECO_HASH := $(ROUTE_HASH)-$(call hash,flow/eco.tcl tools/eco_repair.tcl constraints/shift.sdc)
FINISH_HASH := $(ECO_HASH)

$(STAMPS)/synth-engines$(NUM_ENGINES): FORCE | $(BUILD)/.exists
	$(call stamp,$(SYNTH_HASH))
$(STAMPS)/floorplan: FORCE | $(BUILD)/.exists
	$(call stamp,$(FLOOR_HASH))
$(STAMPS)/place: FORCE | $(BUILD)/.exists
	$(call stamp,$(PLACE_HASH))
$(STAMPS)/cts: FORCE | $(BUILD)/.exists
	$(call stamp,$(CTS_HASH))
$(STAMPS)/route: FORCE | $(BUILD)/.exists
	$(call stamp,$(ROUTE_HASH))
$(STAMPS)/eco: FORCE | $(BUILD)/.exists
	$(call stamp,$(ECO_HASH))
$(STAMPS)/finish: FORCE | $(BUILD)/.exists
	$(call stamp,$(FINISH_HASH))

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
FLOW_WORK = $(BUILD)/layout
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(ROUTER_EXE) $(ROUTER_FLOW_VARS) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(TOP).v) NUM_CORES=$(THREADS)
# Stages after the floorplan leave synthesis' copies alone, which the flow's own
# make would otherwise redo from the floorplan on every call.
FLOW_MAKE_LATER = $(FLOW_MAKE) -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan $(SYNTH_DIR)/$(TOP).v
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_WORK)
	$(FLOW_MAKE) floorplan > $(FLOW_WORK)/floorplan.log 2>&1 || { tail -n 30 $(FLOW_WORK)/floorplan.log; exit 1; }

$(FLOW_RESULTS)/3_place.def: $(STAMPS)/place $(FLOW_RESULTS)/2_floorplan.odb
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_REPORTS)/3_*
	$(FLOW_MAKE_LATER) place > $(FLOW_WORK)/place.log 2>&1 || { tail -n 30 $(FLOW_WORK)/place.log; exit 1; }
	@if grep -E 'there is no (instance|pin|port|net|clock) ' $(FLOW_WORK)/floorplan.log $(FLOW_WORK)/place.log; then \
		echo "layout: a constraint matches nothing"; exit 1; fi
	cat $(FLOW_REPORTS)/3_place_slack.rpt $(FLOW_REPORTS)/3_place_repaired_slack.rpt

# Clock trees and the repair after them
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts $(FLOW_RESULTS)/3_place.def
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_REPORTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE_LATER) cts > $(FLOW_WORK)/cts.log 2>&1 || { tail -n 30 $(FLOW_WORK)/cts.log; exit 1; }
	cat $(FLOW_REPORTS)/4_cts_before_repair.rpt $(FLOW_REPORTS)/4_cts_slack.rpt

# Global and detailed routing with filler cells
$(FLOW_RESULTS)/5_1_grt.odb: $(STAMPS)/route $(FLOW_RESULTS)/4_cts.odb
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_REPORTS)/5_* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE_LATER) grt > $(FLOW_WORK)/grt.log 2>&1 || { tail -n 30 $(FLOW_WORK)/grt.log; exit 1; }

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.* $(FLOW_RESULTS)/6_*
	$(FLOW_MAKE_LATER) route > $(FLOW_WORK)/route.log 2>&1 || { tail -n 30 $(FLOW_WORK)/route.log; exit 1; }

# ECO on the routed database
$(FLOW_RESULTS)/5_4_eco.odb: $(STAMPS)/eco $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/5_4_*
	$(FLOW_MAKE_LATER) $(ROUTER_ECO_VARS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		> $(FLOW_WORK)/eco.log 2>&1 || { tail -n 30 $(FLOW_WORK)/eco.log; exit 1; }
	test -f $@
	cat $(FLOW_REPORTS)/5_4_eco_before.rpt $(FLOW_REPORTS)/5_4_eco_after.rpt

# Final database, netlist and the merged GDS
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v &: $(STAMPS)/finish $(FLOW_RESULTS)/5_4_eco.odb
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_REPORTS)/6_*
	$(FLOW_MAKE_LATER) finish > $(FLOW_WORK)/finish.log 2>&1 || { tail -n 30 $(FLOW_WORK)/finish.log; exit 1; }

# Seal ring and fill
# Both go into the merged GDS alone: the kit's seal ring round the die, then
# fill on every layer with a density rule.
$(FLOW_RESULTS)/$(TOP)_sealed.gds: $(FLOW_RESULTS)/6_final.def scripts/seal_ring.py
	python3 scripts/seal_ring.py --gds $(FLOW_RESULTS)/6_final.gds --def $(FLOW_RESULTS)/6_final.def --out $@ \
		> $(FLOW_WORK)/seal_ring.log 2>&1 || { cat $(FLOW_WORK)/seal_ring.log; exit 1; }

$(FLOW_RESULTS)/$(TOP).gds: $(FLOW_RESULTS)/$(TOP)_sealed.gds scripts/fill.py
	python3 scripts/fill.py --gds $< --def $(FLOW_RESULTS)/6_final.def --out $@ --threads 4 \
		> $(FLOW_WORK)/fill.log 2>&1 || { tail -n 20 $(FLOW_WORK)/fill.log; exit 1; }

gds: $(FLOW_RESULTS)/$(TOP).gds $(FLOW_RESULTS)/$(TOP).odb

# The router's own database format is not OpenROAD's, so sign-off reads one
# that OpenROAD writes from the final DEF with every LEF, the pads' included.
$(FLOW_RESULTS)/$(TOP).odb: $(FLOW_RESULTS)/6_final.def scripts/final_database.tcl
	env PLATFORM_DIR=$(KIT_DIR) LAYOUT_DEF=$< LAYOUT_ODB=$(abspath $@) \
		openroad -exit scripts/final_database.tcl > $(FLOW_WORK)/final_database.log 2>&1 \
		|| { tail -n 20 $(FLOW_WORK)/final_database.log; exit 1; }

# Hand-off views
# Every timing model and extraction has a session of its own, because with
# several corners loaded the fast model takes the slow corner's delays.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift bist
VIEW_TEXT = $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
VIEW_FILES = $(VIEW_TEXT) $(TOP).gds $(TOP).v $(TOP)_power.v $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(TOP)_$(corner).spef)
view_session = mkdir -p $(VIEWS)/work && env PLATFORM_DIR=$(KIT_DIR) LAYOUT_ODB=$(FLOW_RESULTS)/$(TOP).odb \
	VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEWS)/work VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) \
	openroad -threads 1 -exit scripts/views.tcl > $(VIEWS)/work/$(4).log 2>&1 || { tail -n 20 $(VIEWS)/work/$(4).log; exit 1; }

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v &: $(FLOW_RESULTS)/$(TOP).odb scripts/views.tcl
	$(call view_session,layout,slow_1p08V_125C,,layout)

# The extraction writes the date into the SPEF header, which is blanked, and the
# timing model writer gives a pin's arcs in an order that changes from one session to
# the next, which is sorted, so that two builds give equal files.
$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(FLOW_RESULTS)/$(TOP).odb scripts/views.tcl constraints/func.sdc scripts/liberty_order.py
	$(call view_session,model,$*,,model_$*)
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $(VIEWS)/$(TOP)_$*.spef
	python3 scripts/liberty_order.py $(VIEWS)/$(TOP)_$*.lib

$(VIEWS)/$(TOP)_%.sdc: $(FLOW_RESULTS)/$(TOP).odb scripts/views.tcl constraints/%.sdc constraints/func.sdc
	$(call view_session,sdc,slow_1p08V_125C,$*,sdc_$*)

$(VIEWS)/$(TOP).gds: $(FLOW_RESULTS)/$(TOP).gds
	mkdir -p $(VIEWS)
	cp $< $@

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

# The small views are committed, and sign-off compares them with a fresh build
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEW_TEXT)) views/

floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.def
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
repair: $(FLOW_RESULTS)/5_4_eco.odb
finish: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/$(TOP).odb

# Picture of the placed chip
$(FLOW_WORK)/$(TOP)_placed.png: $(FLOW_RESULTS)/3_place.def scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) \
		LAYOUT_HIDDEN="Metal1 Metal2 Metal3 Metal4 Metal5" \
		openroad -exit scripts/layout_image.tcl > $(FLOW_WORK)/picture.log 2>&1

# Picture of the routed chip
$(FLOW_WORK)/$(TOP)_routed.png: $(FLOW_RESULTS)/6_final.def scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) LAYOUT_DEF=$< LAYOUT_PNG=$(abspath $@) \
		LAYOUT_HIDDEN="Metal1" \
		openroad -exit scripts/layout_image.tcl > $(FLOW_WORK)/picture_routed.log 2>&1

picture: $(FLOW_WORK)/$(TOP)_placed.png $(FLOW_WORK)/$(TOP)_routed.png

# Pinout of the final layout, which the floorplan check's pad sides must match
pinout: $(FLOW_RESULTS)/6_final.def
	python3 scripts/pinout.py --def $< --config flow/config.mk --functions doc/pin_functions.csv \
		--csv doc/pinout.csv --rst doc/pinout.rst
	python3 scripts/check_pinout.py doc/pinout.csv

# Floorplan and scan targets
check-floorplan: $(FLOW_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $(FLOW_RESULTS)/3_place.def --config flow/config.mk \
		--report $(FLOW_REPORTS)/floorplan_check.rpt

# Scan flush and four-state reset on a gate netlist
NETLIST ?= $(FLOW_RESULTS)/6_final.v
GATES_DIR = $(BUILD)/gates

scan-chains: | $(BUILD)/.exists
	mkdir -p $(GATES_DIR)
	python3 scripts/scan_chains.py $(NETLIST) --arguments $(GATES_DIR)/chains.f --report $(GATES_DIR)/chains.txt

scan-flush: scan-chains
	$(call gate_check,$(NETLIST),tb/gate/scan_flush_tb.sv,scan_flush_tb,$(GATES_DIR)/chains.f,$(GATES_DIR)/scan_flush.log,FLUSH PASS)

reset-x: | $(BUILD)/.exists
	mkdir -p $(GATES_DIR)
	$(call gate_check,$(NETLIST),tb/gate/reset_x_tb.sv,reset_x_tb,,$(GATES_DIR)/reset_x.log,RESET-X PASS)

# Equivalence of a layout's netlist with the RTL, the final one by default
EQUIVALENCE_DIR = $(BUILD)/equivalence
EQUIVALENCE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(EQUIVALENCE_DIR)/in/ref.v,$(SYNTH_RTL)) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(call equivalence_netlist,$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR)/in/net.v)
	$(call equivalence_stages,$(SYNTH_DIR)/stages,$(EQUIVALENCE_DIR)/in/stages)
	echo "$$equivalence_job" > $(EQUIVALENCE_DIR)/job.yaml
	$(call check_equivalence,$(EQUIVALENCE_DIR))

# Sign-off
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $(FLOW_RESULTS)/3_place.def

# The views come first, since sign-off compares the committed ones with them.
# The project's own checks of the same layout run beside the sign-off command,
# and the current density reads its IR analysis once it has ended. The run is
# named after the commit unless SIGNOFF_RUN says otherwise.
OWN_CHECKS_LOG = $(BUILD)/own_checks.log
SIGNOFF_ARGS ?=
own-checks: $(FLOW_RESULTS)/6_final.v
	$(MAKE) --no-print-directory scan-flush reset-x check-floorplan antenna-strict

signoff: views
	$(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	wait $$own; own_status=$$?; \
	tail -n 12 $(OWN_CHECKS_LOG); \
	commit=$$(git rev-parse --short HEAD); \
	$(MAKE) --no-print-directory current-density SIGNOFF_RUN=$(or $(SIGNOFF_RUN),signoff-$$commit) SIGNOFF_COMMIT=$$commit; \
	density_status=$$?; \
	echo "sign-off exit $$status, own checks exit $$own_status, current density exit $$density_status"; \
	[ $$status -eq 0 ] && [ $$own_status -eq 0 ] && [ $$density_status -eq 0 ]

# Current density, the supply maps and the power by group, from the last full
# sign-off run. Its report.json names neither the run nor the commit, so both are
# given, as in make power-maps SIGNOFF_RUN=full-3 SIGNOFF_COMMIT=4f9a65f.
SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
MAPS_DIR ?= $(SIGNOFF_DIR)/maps
signoff_run = --run "$(or $(SIGNOFF_RUN),$(error SIGNOFF_RUN is not set))" \
	--commit "$(or $(SIGNOFF_COMMIT),$(error SIGNOFF_COMMIT is not set))"
current-density:
	python3 scripts/current_density.py $(SIGNOFF_DIR)/ir $(signoff_run) --report $(SIGNOFF_DIR)/current_density.rpt

power-maps:
	python3 scripts/power_maps.py $(SIGNOFF_DIR)/ir $(signoff_run) --out $(MAPS_DIR)

power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_DIR)/report.json $(signoff_run)

# Excerpts of the worst setup and hold paths, for the hand-off
worst-paths:
	python3 scripts/worst_paths.py --signoff $(SIGNOFF_DIR) $(signoff_run) --out runs/worst-paths-excerpts.rst

# Cell account by class and unit, from the synthesized netlist to the routed layout
ACCOUNT_SYNTH ?= $(SYNTH_DIR)/$(TOP).v
ACCOUNT_UNITS ?= $(SYNTH_DIR)/units/$(TOP).units.v
ACCOUNT_PLACED ?= $(FLOW_RESULTS)/3_place.def
ACCOUNT_ROUTED ?= $(FLOW_RESULTS)/6_final.def
ACCOUNT_LEFS = $(KIT_DIR)/lef/sg13g2_stdcell.lef $(KIT_DIR)/lef/sg13g2_io.lef $(KIT_DIR)/lef/bondpad_70x70.lef \
	$(foreach macro,64x64 256x64 256x32,$(SRAM_DIR)/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
cell-account:
	python3 scripts/cell_account.py --liberty $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach lef,$(ACCOUNT_LEFS),--lef $(lef)) --units $(ACCOUNT_UNITS) \
		--stage synthesized=$(ACCOUNT_SYNTH) --stage placed=$(ACCOUNT_PLACED) --stage routed=$(ACCOUNT_ROUTED) \
		--rst runs/cell-account-table.rst --csv runs/cell-account.csv --command "make cell-account"

# Clock latency and skew of the routed layout at the slow and fast corners
# The wires are extracted with the kit's rules unless CLOCK_PARASITICS names a
# folder of corner SPEFs, such as sign-off's parasitics folder.
CLOCK_DIR = $(BUILD)/clock
clock-report: $(FLOW_RESULTS)/6_final.def
	python3 scripts/clock_report.py --def $< --sdc constraints/func.sdc --report $(CLOCK_DIR)/clock_report.txt \
		$(if $(CLOCK_PARASITICS),--parasitics $(CLOCK_PARASITICS))

# The project's own checks on small inputs made to pass and to fail
script-tests:
	sh tests/current_density/run.sh
	sh tests/antenna/run.sh
	sh tests/cell_account/run.sh
	sh tests/pinout/run.sh
	sh tests/clock_report/run.sh
	sh tests/worst_paths/run.sh
	sh tests/fill_windows/run.sh

# Lowest 800 um fill windows of the final GDS, with the kit's density deck and its window
# minimum raised to 40% (about 25 minutes on one core)
fill-windows: $(FLOW_RESULTS)/$(TOP).gds
	python3 scripts/fill_windows.py --gds $< --top $(TOP) --out $(BUILD)/fill_windows

# Antenna rules on the final GDS with a diode credited only where it is joined
# (about 25 minutes on one core)
ANTENNA_DIR = $(BUILD)/antenna
antenna-strict: $(FLOW_RESULTS)/$(TOP).gds
	python3 scripts/antenna_strict.py --gds $< --top $(TOP) --out $(ANTENNA_DIR)

# Share of the workload run's power window in which the engines trace back together, from the
# chip testbench under a probe of the engines' phases (about 10 minutes, most of it the build)
power-window: | $(BUILD)/.exists
	python3 tests/power_window/window.py --work $(BUILD)/power_window --threads $(THREADS)

tools-present:
	@for command in $(TOOL_COMMANDS); do command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; done

ci: tools-present | $(BUILD)/.exists
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) script-tests
	$(MAKE) gds
	$(MAKE) equivalence
	$(MAKE) scan-flush reset-x
	$(MAKE) early
	$(MAKE) check-floorplan

FORCE:
