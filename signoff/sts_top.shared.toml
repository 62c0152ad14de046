# ============================================================================
# sts_top.shared.toml : ports, crossings and goals of both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets in shift
# ----------------------------------------------------------------------------
# scan_en is free in shift, so capture cycles take the functional inputs and
# launch the functional outputs, which the tester handles on the shift clock.
# The functional ports keep the specification's budgets in this mode too.

[[timing.port]]
name      = "pkt_*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 3.2]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "tx_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pwr_off_req"
modes     = ["shift"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------------
# Registers that the register check can't pair
# ----------------------------------------------------------------------------
# Synthesis keeps every register of these units under its source name. The
# check's RTL reader renames the elements of unpacked arrays (tap_hand as a
# vector with element 0 at the top, acc_i and acc_q as memory words of 16
# elements), so it compares flops with other elements' registers. With the
# flops renamed its way, the check proves all 7,412 registers one to one.

[[retimed]]
registers = ["u_sw.u_corr_taps.*"]
reason    = "the check's reader renames unpacked array elements; 1,322 flops mispaired, proved one to one under its names (register check record)"

[[retimed]]
registers = ["u_sw.u_drbg_aes.*"]
reason    = "129 SubBytes and state flops left undecided beside the mispaired corr_taps flops; proved with them once those are renamed (register check record)"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_good"]
to     = ["u_pwr_seq.u_sync_pwr_good.stage1"]
reason = "power-good from the chip's power manager is asynchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sw.u_smp_fifo.read_gray", "u_sw.u_smp_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sw.u_smp_fifo.end_toggle", "u_sw.u_smp_fifo.overflow_toggle"]
reason = "burst end and overflow are toggles, held until the next event of their kind"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pwr_seq.smp_en_q"]
reason = "sample clock enable of the sequencer, a level held for the whole on interval"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "off"]
reason = "block reset, asserted asynchronously and released through a reset synchronizer per clock"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives rst_n to the flops directly"

[[crossing]]
scheme = "reset"
from   = ["u_pwr_seq.sw_rst_n_q", "u_rst_sync.stage2"]
reason = "switched reset and synchronized block reset, released through the synchronizers of each switched clock"

[[crossing]]
scheme = "reset"
from   = ["u_test.test_flag"]
reason = "test flag, asserts the reset of the clk_smp synchronizer stages; released only by the fall of scan_mode, which the stages synchronize"

[[crossing]]
scheme = "static"
from   = ["u_test.test_flag"]
to     = ["scan_out"]
modes  = ["shift"]
reason = "the flag is set by the two entry edges before the first shift edge and holds until scan_mode falls, so it is constant while chain 1 shifts"

[[crossing]]
scheme = "qualified"
from   = ["u_sw.u_smp_fifo.g_entry[*].entry"]
reason = "FIFO words are read only at entries that the synchronized write pointer shows as written"

# ----------------------------------------------------------------------------
# Block share of the drop budget
# ----------------------------------------------------------------------------
# The drop of the block and that of the chip's feed add. The block keeps
# 0.60% at the workload (0.75% at 1.25 times) and leaves the rest of the
# specification's 2% to the chip, as the integration notes share it. The
# limit itself can't be tightened here, because an included file sets it.

[[goal]]
figure = "ir_drop_pct"
max    = 0.6

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window is the transmit fill during reception, which the workload run
# marks with two FIGURE lines. The feed points are the TopMetal1 taps, which
# the power grid stage writes.

[power]
workload = "test=workload"
from_ns  = "tx_fill_start_ns"
to_ns    = "tx_fill_end_ns"

# Release 1.1 recovers a fifth of release 1.0's 79.05 mW in this window by
# clock gating (block specification, section 10.1).

[[goal]]
figure = "power_mw"
max    = 63.2

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------
# The SRAM clock lead is balanced at both corners, which leaves the SRAM
# write inputs a hold margin of their own above the 50 ps uncertainty.

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min    = 0.05

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min    = 0.05

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "cfg_regs"
text   = ["default: ;"]
reason = "a write is executed only at addresses 0x00 to 0x0B, and each of them has its own case item"

[[coverage.exclude]]
module = "cfg_regs"
text   = ["if (st_rx_stall && rx_stalls != '1) begin"]
reason = "the correlator takes the head word of the sample FIFO in every cycle, so the FIFO never reports a stall"

[[coverage.exclude]]
module = "fp_check"
text   = ["8'(LOW_TAPS) + 8'((index - 8'(LOW_TAPS)) >> 1)", "8'(LOW_TAPS) + 8'((tap - 8'(LOW_TAPS)) << 1)"]
reason = "steps beyond LOW_TAPS exist only above 64 taps, and the design has NUM_TAPS = 48"

[[coverage.exclude]]
module = "fp_check"
text   = ["default: begin"]
reason = "the state register holds one of the six encoded states, and no input leads to the other two codes"

[[coverage.exclude]]
module = "pkt_rx"
text   = ["default: begin"]
reason = "the parser state holds HEADER, PAYLOAD or DROP, and no input leads to the fourth code"

[[coverage.exclude]]
module = "pwr_seq"
text   = ["default: begin"]
reason = "the sequencer holds one of its ten encoded states, and no input leads to the other six codes"

[[coverage.exclude]]
module = "round_ctrl"
text   = ["default: begin"]
reason = "the round state holds one of its four encoded states, and no input leads to the other four codes"
