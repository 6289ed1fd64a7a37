# Commands of the synthesis, layout, simulation and equivalence tools
# The Makefile names only the variables defined here.

TOOL_COMMANDS = gatesyn laypnr eqcheck poppy

KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis: gatesyn runs tools/synth.tcl on the variables below
# Inputs: SYNTH_OUT (folder), SYNTH_FILES, SYNTH_SDC, SYNTH_UNITS (1 for the
# run that keeps the modules for cell counts). The run record makes any
# constraint that matches nothing an error; the counting run keeps the modules,
# whose names the flat constraints do not match, and goes without it.
synthesize = env SYNTH_TOP=edgerton_rx SYNTH_OUT=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_UNITS=$(4) SYNTH_PARAMETERS="" SYNTH_THREADS=$(THREADS) \
	PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
	gatesyn $(if $(filter 0,$(4)),--run-record $(1)/run.json) tools/synth.tcl

# Layout: laypnr stands in for OpenROAD in the flow scripts and our own hooks
ROUTER_EXE := $(shell command -v laypnr)

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. At
# 0.2 ns the registers on port paths stay inside the 300 ps that sign-off allows
# about the mean, with room for routing.
ROUTER_FLOW_VARS = CTS_ARGS='-repair_clock_nets -max_skew 0.2'
ROUTER_FLOW_HASH := $(shell echo "$(ROUTER_FLOW_VARS)" | sha256sum | cut -c1-8)

# The ECO stage calls laypnr's own repair of a routed database
ROUTER_ECO_VARS = ECO_REPAIR_TCL=$(abspath tools/eco_repair.tcl)

# Equivalence: eqcheck proves the placed netlist against a reference of the RTL
# The pads become plain wires in the reference, in the netlist's copy and in
# synthesis' stages, so that scan_en held low at its port reaches the flops;
# the kit's pad Liberty gives their pins as inout, which leaves them as boxes
# with free outputs. The scan outputs and their pads, which the RTL ties low,
# are left out, and so are the supply pads, bond pads, corners and pad fillers.
# The reference holds an x where the RTL reads past the end of an array (the
# findings name it), so an x of the golden may take any value; that needs free
# registers, which mode settled gives.
EQUIVALENCE_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,64x64 256x64 256x32,$(SRAM_DIR)/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

equivalence_reference = gatesyn ref --top edgerton_rx $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	--remove-port 'scan_out' --findings $(1).found -o $(1) tools/pad_models.v $(2)

EQUIVALENCE_COPY = python3 tools/netlist_copy.py --pad-wires --drop-port scan_out --drop-instance 'u_pad_scan_out_\d' \
	--drop-cell bondpad_70x70 --drop-cell sg13g2_Corner --drop-cell 'sg13g2_Filler\w*' --drop-cell 'sg13g2_IOPad(IO)?V(dd|ss)'

equivalence_netlist = $(EQUIVALENCE_COPY) $(1) $(2)

equivalence_stages = mkdir -p $(2) && cp $(1)/* $(2)/ && for stage in $(1)/*.v; do \
	$(EQUIVALENCE_COPY) $$stage $(2)/$$(basename $$stage) > /dev/null || exit 1; done

define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'edgerton_rx'
verilog_design2_top: 'edgerton_rx'
liberty_files: [$(EQUIVALENCE_LIB_LIST)]
mode: settled
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'adc_clk', 'host_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export equivalence_job
comma := ,
space := $(subst ,, )
EQUIVALENCE_LIB_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))

# eqcheck refuses paths through links, so it runs in the real folder
check_equivalence = cd "$$(realpath $(1))" && eqcheck --config job.yaml
