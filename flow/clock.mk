# Clock tree and the timing repair after it

# The tree is built with the flow's timing repair off, and flow/cts.tcl reads the
# constraints again with the tree in place before it repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Hold into the SRAMs needs the margin, since their hold times at the fast
# corner grow with the slew that the tree gives their clock pins.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
