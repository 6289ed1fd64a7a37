# Release 1.1: the replay request change, made as an ECO on the routed 1.0 database
# The 1.0 sources stay as they are. The patches in eco/ are applied to a copy of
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
