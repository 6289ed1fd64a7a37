include = "signoff/edgerton_rx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/edgerton_rx.v"
def = "build/flow/results/ihp-sg13g2/edgerton_rx/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/edgerton_rx/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# The pad library at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories: HIST0, HIST1, COEF and STATE, PROJ0 and PROJ1, SURV0 and SURV1
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_host_rx_ready/pad", "u_pad_host_tx_valid/pad", "u_pad_host_tx_data_*/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limit of 0.7 to 2.6 pF but inside their delay tables, which reach 10 to 30 pF"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = [
    "u_core.u_capture.u_fifo.wr_gray",
    "u_core.u_capture.u_fifo.rd_gray",
    "u_core.u_host.u_command_fifo.wr_gray",
    "u_core.u_host.u_command_fifo.rd_gray",
    "u_core.u_host.u_transmit_fifo.wr_gray",
    "u_core.u_host.u_transmit_fifo.rd_gray",
]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.core_ready"]
reason = "core ready level into the ADC capture and the host receiver"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "BIST start pin, asynchronous to every clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.u_fifo.words", "u_core.u_host.u_command_fifo.words", "u_core.u_host.u_transmit_fifo.words"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the reset pin asserts at once and each domain releases it through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset pin past the synchronizers straight to every reset pin for scan"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan and global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain into the next"

# Power
[power]
workload = "test=workload"
# Only the stretch in which every engine traces back while the filter still
# takes full-scale noise, because averaged over the whole run the tracebacks
# hardly show in the grid's current.
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Planted faults
# A read-data bit stuck inside a memory wrapper must reach bist_fail, so the
# bench's BIST run fails on it.
[[fault]]
patch = "tests/faults/stuck_memory_bit.patch"
fails = "bench:run/test=bist"
