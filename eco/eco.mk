# Release 1.1: the replay request change, made as an ECO on the routed 1.0 database
# These targets run at commit 65d99e4, whose Makefile includes this file. The
# sources now hold the change, so the patches no longer apply to them, and nothing
# here is part of the build or of CI.
# There the 1.0 sources stay as they are: the patches in eco/ are applied to a copy of
# them in the build folder, and everything of 1.1 is built from that copy.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREE = rtl model tb tests design.json
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f -not -name '*.pyc' | sort)
ECO_SOURCES_HASH := $(call hash,$(ECO_PATCHES) $(ECO_TREE_FILES) eco/design.py)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_HASH := $(ECO_SOURCES_HASH)-$(call hash,tools/synth.tcl constraints/func.sdc)-$(SYNTH_COMMAND_HASH)

$(STAMPS)/eco-sources: FORCE | $(BUILD)/.exists
	$(call stamp,$(ECO_SOURCES_HASH))
$(STAMPS)/eco-synth: FORCE | $(BUILD)/.exists
	$(call stamp,$(ECO_SYNTH_HASH))

# Patched copy of the sources
# A patch must apply exactly, with no fuzz and no offset guesswork. The chip
# testbench's cases are written again from the patched model, and the copy gets
# a design file of its own that names its files.
$(ECO_SRC)/design.json: $(STAMPS)/eco-sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	find $(ECO_SRC) -name '__pycache__' -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 tests/gen_cases.py > gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	python3 eco/design.py design.json $(ECO_SRC) > $@.new
	mv $@.new $@

eco-sources: $(ECO_SRC)/design.json

# Synthesis of the patched RTL
# This netlist is the reference that sign-off proves the ECO's layout against.
$(ECO_DIR)/synth/$(TOP).v: $(STAMPS)/eco-synth $(ECO_SRC)/design.json
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	$(call synthesize,$(ECO_DIR)/synth,$(ECO_RTL),constraints/func.sdc,0) > $(ECO_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/synth.log; exit 1; }
	@if grep -E 'SDC-002' $(ECO_DIR)/synth.log; then echo "synthesis: a constraint matches nothing"; exit 1; fi

eco-synth: $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco-sources eco-synth

# The request rules weighed in the timing model
# The wave after noise over 96 seeds, from the chip testbench's projected samples,
# and the portal's 720 FM0 and 720 Miller-2 replies, each under 1.0's requests, the
# expiry below REPLAY_PILOT, the expiry at a pilot count of 0 and the live loop
# alone. Takes about 20 minutes at 12 threads.
ECO_RULES = $(abspath $(ECO_DIR)/rules)
eco-rules: $(ECO_SRC)/design.json
	rm -rf $(ECO_RULES)
	mkdir -p $(ECO_RULES)
	cd $(ECO_SRC) && python3 tests/units/timing/waves.py --workers $(THREADS) --work $(ECO_RULES)/waves \
		> $(ECO_RULES)/waves.log
	cd $(ECO_SRC) && python3 tests/units/timing/rates.py --noise 0.34 --count 240 --first 0 500 1000 \
		--seconds 0 --portal --cases 'FM0 250 kHz' 'Miller-2 250 kHz' --rules 1.0 below zero none \
		--workers $(THREADS) > $(ECO_RULES)/portal.log
	cat $(ECO_RULES)/waves.log $(ECO_RULES)/portal.log

.PHONY: eco-rules

# The ECO on the routed 1.0 database
# The stage starts from a copy of the 1.0 final database as make builds it,
# in a flow variant of its own, and the flow's final report and GDS merge then
# write the 1.1 database, DEF, netlist and parasitics as they did for 1.0.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_FLOW = $(ECO_DIR)/flow
ECO_FLOW_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/$(TOP)/eco
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -C $(ECO_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath eco/layout/config.mk) WORK_HOME=$(abspath $(ECO_FLOW)) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS)
ECO_LAYOUT_HASH := $(FINISH_HASH)-$(call hash,$(sort $(wildcard eco/layout/*.tcl)) eco/layout/config.mk \
	constraints/func.sdc constraints/shift.sdc constraints/bist.sdc)

$(STAMPS)/eco-layout: FORCE | $(BUILD)/.exists
	$(call stamp,$(ECO_LAYOUT_HASH))

$(ECO_FLOW_RESULTS)/6_1_fill.odb: $(STAMPS)/eco-layout $(FLOW_RESULTS)/6_final.def
	rm -rf $(ECO_FLOW) $(ECO_LAYOUT)
	mkdir -p $(ECO_FLOW_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_FLOW_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_FLOW_RESULTS)/6_0_start.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/layout/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
		> $(ECO_FLOW)/eco.log 2>&1 || { tail -n 30 $(ECO_FLOW)/eco.log; exit 1; }
	test -f $@

$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v &: $(ECO_FLOW_RESULTS)/6_1_fill.odb
	rm -f $(ECO_FLOW_RESULTS)/6_final.*
	$(ECO_FLOW_MAKE) do-6_report do-gds > $(ECO_FLOW)/finish.log 2>&1 || { tail -n 30 $(ECO_FLOW)/finish.log; exit 1; }
	mkdir -p $(ECO_LAYOUT)
	cp $(ECO_FLOW_RESULTS)/6_final.def $(ECO_FLOW_RESULTS)/6_final.v $(ECO_FLOW_RESULTS)/6_final.spef $(ECO_LAYOUT)/

# Seal ring, fill and the database that sign-off reads, as for 1.0
$(ECO_LAYOUT)/$(TOP)_sealed.gds: $(ECO_LAYOUT)/6_final.def scripts/seal_ring.py
	python3 scripts/seal_ring.py --gds $(ECO_FLOW_RESULTS)/6_final.gds --def $< --out $@ \
		> $(ECO_LAYOUT)/seal_ring.log 2>&1 || { cat $(ECO_LAYOUT)/seal_ring.log; exit 1; }

$(ECO_LAYOUT)/$(TOP).gds: $(ECO_LAYOUT)/$(TOP)_sealed.gds scripts/fill.py
	python3 scripts/fill.py --gds $< --def $(ECO_LAYOUT)/6_final.def --out $@ --threads 4 \
		> $(ECO_LAYOUT)/fill.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/fill.log; exit 1; }

$(ECO_LAYOUT)/$(TOP).odb: $(ECO_LAYOUT)/6_final.def scripts/final_database.tcl
	env PLATFORM_DIR=$(KIT_DIR) LAYOUT_DEF=$< LAYOUT_ODB=$(abspath $@) \
		openroad -exit scripts/final_database.tcl > $(ECO_LAYOUT)/final_database.log 2>&1 \
		|| { tail -n 20 $(ECO_LAYOUT)/final_database.log; exit 1; }

eco-layout: $(ECO_LAYOUT)/$(TOP).gds $(ECO_LAYOUT)/$(TOP).odb

# What the ECO changed against the 1.0 layout, and pictures around each new cell
eco-compare: $(ECO_LAYOUT)/6_final.def
	python3 eco/layout/compare_def.py $(FLOW_RESULTS)/6_final.def $< --keep-placement --report $(ECO_LAYOUT)/compare_def.txt

eco-picture: $(ECO_LAYOUT)/6_final.def
	mkdir -p $(ECO_LAYOUT)/pictures
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(KIT_DIR) LAYOUT_DEF=$< LAYOUT_PICTURES=$(abspath $(ECO_LAYOUT)/pictures) \
		PICTURE_MARGIN=15 PICTURE_RESOLUTION=0.04 openroad -exit eco/layout/picture.tcl > $(ECO_LAYOUT)/picture.log 2>&1

# Equivalence of the 1.1 netlist with the patched RTL, with the patched
# synthesis' stages as hints. The steps of make equivalence are repeated here
# with the ECO's files, since calling it with another synthesis folder would
# make the 1.0 layout depend on the patched netlist.
ECO_EQUIVALENCE_DIR = $(ECO_DIR)/equivalence
eco-equivalence: $(ECO_LAYOUT)/6_final.v $(ECO_DIR)/synth/$(TOP).v
	rm -rf $(ECO_EQUIVALENCE_DIR)
	mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(ECO_EQUIVALENCE_DIR)/in/ref.v,$(ECO_RTL)) > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(ECO_EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(call equivalence_netlist,$(ECO_LAYOUT)/6_final.v,$(ECO_EQUIVALENCE_DIR)/in/net.v)
	$(call equivalence_stages,$(ECO_DIR)/synth/stages,$(ECO_EQUIVALENCE_DIR)/in/stages)
	echo "$$equivalence_job" > $(ECO_EQUIVALENCE_DIR)/job.yaml
	$(call check_equivalence,$(ECO_EQUIVALENCE_DIR))

# All of 1.1
eco: eco-synth eco-layout eco-views

.PHONY: eco eco-layout eco-compare eco-picture eco-equivalence

# Hand-off views of 1.1
# The same sessions as for 1.0, on the ECO's database. The first line of each
# timing model and constraint file names the target that wrote it. The abstract
# keeps 1.0's first line, so that an unchanged abstract is the same file.
ECO_VIEWS = $(ECO_DIR)/views
eco_view_session = mkdir -p $(ECO_VIEWS)/work && env PLATFORM_DIR=$(KIT_DIR) LAYOUT_ODB=$(ECO_LAYOUT)/$(TOP).odb \
	VIEW_DIR=$(ECO_VIEWS) VIEW_WORK=$(ECO_VIEWS)/work VIEW_STEP=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) \
	openroad -threads 1 -exit scripts/views.tcl > $(ECO_VIEWS)/work/$(4).log 2>&1 || { tail -n 20 $(ECO_VIEWS)/work/$(4).log; exit 1; }
eco_view_name = sed -i '1s/make views/make eco-views/' $(1)

$(ECO_VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).v $(ECO_VIEWS)/$(TOP)_power.v &: $(ECO_LAYOUT)/$(TOP).odb scripts/views.tcl
	$(call eco_view_session,layout,slow_1p08V_125C,,layout)

$(ECO_VIEWS)/$(TOP)_%.lib $(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_LAYOUT)/$(TOP).odb scripts/views.tcl constraints/func.sdc scripts/liberty_order.py
	$(call eco_view_session,model,$*,,model_$*)
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $(ECO_VIEWS)/$(TOP)_$*.spef
	python3 scripts/liberty_order.py $(ECO_VIEWS)/$(TOP)_$*.lib
	$(call eco_view_name,$(ECO_VIEWS)/$(TOP)_$*.lib)

$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_LAYOUT)/$(TOP).odb scripts/views.tcl constraints/%.sdc constraints/func.sdc
	$(call eco_view_session,sdc,slow_1p08V_125C,$*,sdc_$*)
	$(call eco_view_name,$(ECO_VIEWS)/$(TOP)_$*.sdc)

$(ECO_VIEWS)/$(TOP).gds: $(ECO_LAYOUT)/$(TOP).gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

ECO_VIEW_TEXT = $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
eco-views: $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES))

# The abstract of 1.1 is committed only where it differs from that of 1.0
eco-views-commit: eco-views
	mkdir -p views/eco
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEW_TEXT)) views/eco/
	cmp -s $(ECO_VIEWS)/$(TOP).lef views/$(TOP).lef && echo "the abstract equals that of 1.0" \
		|| cp $(ECO_VIEWS)/$(TOP).lef views/eco/

.PHONY: eco-views eco-views-commit

# Own checks of the 1.1 layout
# The same scripts as for 1.0, on the ECO's netlist and GDS, each into a folder
# of its own so that both layouts can be checked side by side. The floorplan
# check reads a placed DEF, and the ECO keeps the placement of 1.0, which
# sign-off's frozen check holds it to.
ECO_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)_eco
eco-own-checks: $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/$(TOP).gds
	$(MAKE) --no-print-directory scan-flush reset-x NETLIST=$(ECO_LAYOUT)/6_final.v GATES_DIR=$(ECO_DIR)/gates
	python3 scripts/antenna_strict.py --gds $(ECO_LAYOUT)/$(TOP).gds --top $(TOP) --out $(ECO_DIR)/antenna

eco-current-density:
	python3 scripts/current_density.py $(ECO_SIGNOFF_DIR)/ir $(signoff_run) --report $(ECO_SIGNOFF_DIR)/current_density.rpt

# Sign-off of 1.1 beside that of 1.0
ECO_OWN_CHECKS_LOG = $(ECO_DIR)/own_checks.log
eco-signoff: eco-synth eco-views
	$(MAKE) --no-print-directory eco-own-checks > $(ECO_OWN_CHECKS_LOG) 2>&1 & own=$$!; \
	signoff run signoff/$(TOP)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	wait $$own; own_status=$$?; \
	tail -n 12 $(ECO_OWN_CHECKS_LOG); \
	commit=$$(git rev-parse --short HEAD); \
	$(MAKE) --no-print-directory eco-current-density SIGNOFF_RUN=$(or $(SIGNOFF_RUN),signoff-$$commit)-eco SIGNOFF_COMMIT=$$commit; \
	density_status=$$?; \
	echo "1.1 sign-off exit $$status, own checks exit $$own_status, current density exit $$density_status"; \
	[ $$status -eq 0 ] && [ $$own_status -eq 0 ] && [ $$density_status -eq 0 ]

.PHONY: eco-own-checks eco-current-density eco-signoff
