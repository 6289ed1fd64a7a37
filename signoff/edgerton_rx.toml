include = "signoff/edgerton_rx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/edgerton_rx.v"
odb = "build/layout/results/ihp-sg13g2/edgerton_rx/base/edgerton_rx.odb"
def = "build/layout/results/ihp-sg13g2/edgerton_rx/base/6_final.def"
gds = "build/layout/results/ihp-sg13g2/edgerton_rx/base/edgerton_rx.gds"

# No reply of the chip testbench's mixed run may be lost: 17 FM0 replies at 250 kHz,
# 16 of them starting within 36 us.
[[goal]]
figure = "bench_mixed_decoded"
min = 17

# Hand-off views, written by make views and copied into views/ by make views-commit
[[rebuilt]]
committed = "views/edgerton_rx.lef"
built = "build/views/edgerton_rx.lef"

[[rebuilt]]
committed = "views/edgerton_rx_*.lib"
built = "build/views/edgerton_rx_*.lib"

[[rebuilt]]
committed = "views/edgerton_rx_*.sdc"
built = "build/views/edgerton_rx_*.sdc"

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
from = ["u_core.u_adc_reset_sync.stage2"]
reason = "the ADC domain's released reset, seen on the core clock before the capture FIFO is read"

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

# The replay engine reads every history word as zero, so the Miller-2 reply on channel 7
# of the miller run, which only the replay decodes, never arrives.
[[fault]]
patch = "tests/faults/replay_history_zero.patch"
fails = "bench:run/test=miller"

# Coverage exclusions
[[coverage.exclude]]
module = "pfb_twiddle"
text = ["4'd11: {table_cos", "4'd13: {table_cos"]
reason = "the power n3 (k1 + 2 k2) has n3 up to 7 and k1 + 2 k2 up to 3, so it never equals 11, 13, 27 or 29 and these two rows of the full W32 table are never selected"

[[coverage.exclude]]
module = "mbist"
text = ["if (running) begin"]
reason = "the sequencer's clock gate opens only while running is set or rst_n is low, so IDLE never sees running low. Only test_mode or scan_en, which hold every gate open for scan, could reach this arm, and the bench raises test_mode only while rst_n is low"

[[coverage.exclude]]
module = "mbist"
text = ["if (functional_men != '0) begin"]
reason = "every functional macro enable is masked by its unit's clear, which rises in the cycle in which the sequencer enters DRAIN and stays high through BIST, so the drain never sees a functional access"

[[coverage.exclude]]
module = "mbist"
text = ["if (macro_mismatch != '0) begin"]
reason = "the memory models are fault-free, so no compare fails in a bench run. The planted stuck memory bit, on which the BIST run must fail, takes this arm"

[[coverage.exclude]]
module = "mbist"
text = ["default: phase <= IDLE;"]
reason = "the six phases use six of the eight codes"

[[coverage.exclude]]
module = "host_packer"
text = ["default: phase <= IDLE;"]
reason = "the three phases use three of the four codes"

[[coverage.exclude]]
module = "record_reader"
text = ["default: begin"]
reason = "the six reader states use six of the eight codes"

[[coverage.exclude]]
module = "viterbi_engine"
text = ["default: begin"]
reason = "the nine engine phases use nine of the sixteen codes"

[[coverage.exclude]]
module = "host_registers"
text = ["stat_queue_overflow && queue_overflows"]
reason = "a metric queue overflow fails the decoder's own assertion, so no passing run counts one. A queue of two entries holds because a channel gives at most one metric every 518 cycles (FM0 at 262 kHz) and a traceback takes at most 300"

[[coverage.exclude]]
module = "decoder"
text = ["clear_count != 16'hFFFF"]
reason = "LONGEST_CLEAR saturates only if finished replies wait for their records without a break for 65,535 cycles (482 us). In that time 16 channels end at most about 120 replies (the shortest, a 1-bit FM0 reply at 262 kHz, lasts 76 us), and their tracebacks of at most 300 cycles add up to about 36,000 cycles even one after another"
