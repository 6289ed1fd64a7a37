# Gate-level simulation of a netlist with the kit's cell models
# The Makefile names only the variables and functions defined here.

GATE_SIMULATOR = poppy
GATE_THREADS ?= 2
GATE_TIMEOUT ?= 900

# Cell, pad and SRAM models
# The bond pads have no model in the kit, so the testbench folder gives them an empty one.
GATE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS = $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,64x64 256x64 256x32,$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
	tb/gate/bondpad_70x70.v

# Four-state run from x, without timing: the models' paths and checks are all zero
# $(1) netlist, $(2) testbench, $(3) its top, $(4) a file of plusargs or nothing
gate_simulate = timeout $(GATE_TIMEOUT) $(GATE_SIMULATOR) sim +define+FUNCTIONAL -nospecify \
	--threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
	$(GATE_MODELS) $(1) $(2) --top $(3) $(if $(4),-f $(4))

# A run passes on exit 0 with its pass line in the log
# $(5) log, $(6) pass line. The testbench's own lines and the simulator's errors
# are shown, and the pad warnings of every run are left in the log.
gate_check = { $(call gate_simulate,$(1),$(2),$(3),$(4)) > $(5) 2>&1; status=$$?; \
	grep -E '^(ERROR|FATAL|$(3:_tb=):|$(6))|: error:' $(5); \
	[ $$status -eq 0 ] && [ "$$(grep -c '^$(6)$$' $(5))" -eq 1 ] || { echo "$(3): no pass, see $(5)"; exit 1; }; }
