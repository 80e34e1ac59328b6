# Gimlet-VD sign-off settings shared by both grades

# SRAM masters, all from the kit
# The layout reads a run-time copy of each LEF that adds the gate area of
# every input pin, which the kit's LEF lacks, so that the antenna check and
# repair see the SRAM inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# Port drive and load, as the interface document gives them
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Shift mode keeps the functional budgets
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "decision_*"
modes = ["shift"]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "stream_*"
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = "bus_in_*"
modes = ["shift"]
input_ns = [0.0, 8.8]

[[timing.port]]
name = "bus_out_*"
modes = ["shift"]
output_ns = [0.0, 8.8]

# Scan capture: both clock ports at 25 MHz from the tester, with the
# functional uncertainties
[[timing.clock]]
name = "clk_det"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_sys"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Capture budgets from the tester's timing: inputs forced 25 ns after a clock
# edge and outputs strobed 35 ns after it. Counted from the mean register
# clock, 5 ns of insertion delay is allowed on the input hold side and at
# the strobe. The scan ports keep the level's own entry.
[[timing.port]]
name = ["sample_*", "stream_valid", "stream_data*", "bus_in_*", "rst_*"]
modes = ["capture"]
input_ns = [20.0, 25.0]

[[timing.port]]
name = ["decision_*", "stream_ready", "bus_out_*"]
modes = ["capture"]
output_ns = [0.0, 10.0]

# The kit gives the SRAM address pins a 0.04 ns transition limit that no cell
# of the library can drive; they are held to the SDC's maximum transition.
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0[*]", "u_*.u_macro/addr1[*]"]
reason = "the SRAM Liberty's 0.04 ns address-pin limit is below any sky130_fd_sc_hd driver"

# Scan lockup latches, inserted where a chain passes from clk_sys flops to clk_det flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last clk_sys bit of a chain for half a cycle so that the following clk_det flop cannot race it"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_domain_crossing.config_ack", "u_domain_crossing.config_request", "u_domain_crossing.det_alive", "u_domain_crossing.free_toggle", "u_domain_crossing.full_toggle", "u_domain_crossing.sys_alive", "u_domain_crossing.u_det_alive_sync.q", "u_domain_crossing.u_sys_alive_sync.q"]
reason = "link handshake, bank handover and configuration request toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
to = ["u_reset_sys.stage1", "u_reset_sys.stage2"]
reason = "system reset port, asserted asynchronously into the clk_sys registers only and released through their synchronizer. clk_det sees its assertion through the link handshake's synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_det_n"]
to = ["u_reset_det.stage1", "u_reset_det.stage2"]
reason = "detector reset port, asserted asynchronously into the clk_det registers only and released through their synchronizer. clk_sys sees its assertion through the link handshake's synchronizers, so stream_ready falls at a clk_sys edge"

# Scan mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from = ["rst_det_n", "rst_sys_n"]
modes = ["capture"]
reason = "in scan mode each reset port reaches the asynchronous resets of its own domain's registers directly, and no register of the other domain. The tester changes a reset only while both clocks are low, at least one period before the next pulse, and the capture constraints time its release for recovery and removal"

[[crossing]]
scheme = "qualified"
from = ["u_stream_receiver.shadow_numbered", "u_stream_receiver.shadow_word*"]
to = ["u_detector_config.pend_word*"]
reason = "configuration words held unchanged on clk_sys from the request until clk_det acknowledges; clk_det captures them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_stream_receiver.g_tag[*].offset_reg", "u_stream_receiver.g_tag[*].page_reg", "u_stream_receiver.g_tag[*].segment_reg"]
reason = "page tags held unchanged on clk_sys while the bank belongs to clk_det; clk_det reads them only after the synchronized handover toggle"

# Scan chains stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after placement; the RTL and the synthesized netlist tie scan_out low"
