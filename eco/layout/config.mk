# Layout settings of the ECO on the routed 1.0 database

export ECO_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_SCRIPTS)/../../flow/config.mk

# The ECO works in a variant of its own, so the 1.0 results stay as they are.
export FLOW_VARIANT = eco
export ECO_EDIT ?= $(ECO_SCRIPTS)/edit.tcl

# Slack that a changed path must keep, or be repaired
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= 0
