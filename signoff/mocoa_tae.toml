include = "signoff/mocoa_tae.limits.toml"
design = "designs/mocoa_tae.json"
patience = 4

[vars]
collector = "build/tae_collector"
top = "build/mocoa_tae"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# POWER
# The chip grid feeds the top only at the TopMetal2 pins that top_pdn.tcl
# places, three on the west edge and two on the south edge for each rail.
[power]
sources.VDD = [["TopMetal2", 10.0, 386.61], ["TopMetal2", 10.0, 998.13], ["TopMetal2", 10.0, 1686.09], ["TopMetal2", 856.56, 80.85], ["TopMetal2", 2549.28, 80.85]]
sources.VSS = [["TopMetal2", 10.0, 348.39], ["TopMetal2", 10.0, 1036.35], ["TopMetal2", 10.0, 1647.87], ["TopMetal2", 856.56, 42.63], ["TopMetal2", 2549.28, 42.63]]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/tae_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "tb/tae_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/tae_sram_model.sv"]

[[macro]]
name = "tae_collector"
lef = "$collector/abstract/tae_collector.lef"
gds = "$collector/6_final.gds"
lib = { slow = "$collector/abstract/tae_collector_slow.lib", typical = "$collector/abstract/tae_collector_typ.lib", fast = "$collector/abstract/tae_collector_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/mocoa_tae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mocoa_tae_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/mocoa_tae_bist.sdc"]

# PORTS
# Budgets of the ports that the locked limits leave open: JTAG, test, clocks
# and resets in every mode, and the functional ports in shift, where the tester
# keeps their functional budgets.
[[timing.port]]
name = ["clk", "pclk", "tck"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n", "presetn", "trst_n"]
modes = ["func", "bist"]
driver = "sg13g2_buf_2"

# In shift the reset synchronizers are bypassed and the tester drives the
# resets from its common clock, like the scan controls.
[[timing.port]]
name = ["rst_n", "presetn", "trst_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 10.0]
load_ff = 20

[[timing.port]]
name = ["smp*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["enc_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["shift"]
output_ns = [0.0, 4.25]
load_ff = 40

[[timing.port]]
name = ["evt_ready"]
modes = ["shift"]
input_ns = [0.0, 4.25]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the RTL runs each scan_in through a partition chain straight to scan_out, and placement adds a segment of top registers at the end of each chain"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words: the interface ignores the byte offset paddr[1:0], and there are no byte strobes"

# CROSSINGS
# The top's crossings between clk, pclk and tck, and its asynchronous resets.
# Each partition's own crossings are listed at its level.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_down", "u_bridge.flush_acknowledge", "u_bridge.flush_request", "u_bridge.u_request_fifo.read_binary[2]", "u_bridge.u_request_fifo.read_gray", "u_bridge.u_request_fifo.write_binary[2]", "u_bridge.u_request_fifo.write_gray", "u_bridge.u_response_fifo.read_binary[2]", "u_bridge.u_response_fifo.read_gray", "u_bridge.u_response_fifo.write_binary[2]", "u_bridge.u_response_fifo.write_gray", "u_col*.mbist_done", "u_mbist.done", "u_tap.bist_start"]
reason = "two-stage tae_sync synchronizers: the APB bridge's handshake flags and the Gray pointers of its two FIFOs (synthesis merges each pointer's top binary bit with its Gray bit), the BIST done flags into tck and the TAP's start into clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_request_fifo.storage*", "u_bridge.u_response_fifo.storage*"]
reason = "words of the bridge's asynchronous FIFOs, which have no reset and are read only below the synchronized write pointer, so a reset of the writer alone leaves every word that the reader may take"

[[crossing]]
scheme = "qualified"
from = ["u_col*.mbist_fail", "u_mbist.fail"]
to = ["u_tap.fail_held"]
reason = "each BIST fail flag is settled before its done flag rises, and the TAP loads it into fail_held only at the tck edge at which the synchronized done rises, then holds it while that done stays high"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_select"]
to = ["u_bist_gate.select"]
reason = "the TAP loads the SRAM select only with a rising bist_start and clears both in Test-Logic-Reset, and the BIST gate takes it on the rising edge of the synchronized start"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap_reset.stage1", "u_tap_reset.stage2"]
reason = "the TAP reset, released through tae_reset_sync in tck"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
reason = "the APB reset, released through tae_reset_sync in pclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_bridge.u_core_reset_sync.stage*"]
reason = "the core reset, released through tae_reset_sync in clk, and through the bridge's own tae_reset_sync in pclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_col*.rst_n"]
reason = "each partition releases the raw core reset through its own tae_reset_sync, which the partition's sign-off lists"

[[crossing]]
scheme = "other"
from = ["u_tap.tdo"]
to = ["scan_out*"]
reason = "the TAP's tdo register ends the top segment of scan chain 6, and scan_out is read only in shift mode under the tester's clocks"

# COVERAGE
[[coverage.exclude]]
module = "tae_bin_fifo"
text = ["if (pushed & write_here[1]) begin", "if (pushed & write_here[2]) begin", "if (pushed & write_here[3]) begin"]
reason = "the four partitions get the same stamps and reset, so their bins arrive in the same cycle and each FIFO holds at most one"

[[coverage.exclude]]
module = "tae_combiner"
text = ["assign pop = deliver ? 4'b1111 : (discard ? oldest : 4'b0000);", "end else if ((|head_valid) & ~all_valid & ~discard) begin"]
reason = "the four heads are valid together and carry the same bin index, so no head is discarded and no stream starves"

[[coverage.exclude]]
module = "tae_combiner"
text = ["if (late_valid) begin", "if (close_run & final_close) begin"]
reason = "after any stop of the stamps the merge resynchronizes and delivers from bin 0, so a gap never ends at bin 4095"
