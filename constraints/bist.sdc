# Memory BIST mode

# BIST runs at the functional rates with scan off, and the macros' BIST ports are
# timed in both modes, so this mode shares every constraint of the functional one.
source constraints/func.sdc
