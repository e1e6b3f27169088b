# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/pollux_prml.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pollux_prml.sdc"]

# MACROS
# Our own behavioural models: the kit's print a line on every access.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The macros' 0.04 ns slew limit on address, data and control pins is met by no
# cell of the kit, so these pins are held to the SDC's transition limit instead
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/din0*", "*/u_macro/csb0", "*/u_macro/csb1", "*/u_macro/web0", "*/u_macro/wmask0*"]
reason = "the kit's SRAM Liberty sets a 0.04 ns input slew limit that no sky130_fd_sc_hd driver meets"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after floorplan; scan_out is tied low and scan_in unread in the RTL"

# CROSSINGS
# Sample FIFO pointers and ready levels
[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.write_binary[3]"]
to = ["u_sample_fifo.u_sync_write_gray.stage1"]
reason = "Gray-coded FIFO write pointer into clk_core through two flops. One bit changes per accepted pair, and the clear to zero waits until writer_ready has been low for four clk_adc cycles. Gray bit 3 equals binary bit 3, so synthesis keeps one flop for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.read_gray"]
to = ["u_sample_fifo.u_sync_read_gray.stage1"]
reason = "Gray-coded FIFO read pointer into clk_adc through two flops for the full flag. One bit changes per read, and the pointer returns to zero only while the writer is not ready and ignores the flag."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.writer_ready"]
to = ["u_sample_fifo.u_sync_writer_ready.stage1"]
reason = "writer_ready level into clk_core through two flops. It rises once after each write-side reset and falls only with that reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.reader_ready"]
to = ["u_sample_fifo.u_sync_reader_ready.stage1"]
reason = "reader_ready level into clk_adc through two flops. It is set on the first clk_core edge after the read side leaves reset and falls only with that reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.overflow"]
to = ["u_sample_fifo.u_sync_overflow.stage1"]
reason = "FIFO overflow level into clk_core through two flops. It stays high until the write side is reset, and STATUS takes its rising edge."

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request"]
to = ["u_cfg_regs.u_sync_request_first.stage1"]
reason = "Four-phase request level into clk_core through two synchronizers in series, four flops in all. It rises only while the acknowledge is seen low, and stays high until the acknowledge or a low core_ready is seen or the ring domain is reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.acknowledge"]
to = ["u_ring_node.u_sync_acknowledge.stage1"]
reason = "Four-phase acknowledge level into clk_ring through two flops. It rises only after the request is seen, and falls once the request or ring_ready is seen low or with a core reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_ready"]
to = ["u_cfg_regs.u_sync_ring_ready.stage1"]
reason = "ring_ready level into clk_core through two flops. It is low while the ring node is in reset or sees the core in reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.core_ready"]
to = ["u_ring_node.u_sync_core_ready.stage1"]
reason = "core_ready level into clk_ring through two flops. It is low from a core reset until the core has seen ring_ready low and then the request low."

# Data held behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.storage"]
to = ["u_interpolator.window", "u_freq_detect.in_even", "u_freq_detect.in_odd"]
reason = "FIFO words read at read_binary, which advances only over entries whose write has been seen through the write pointer synchronizer. The window loads only on rd_pop. in_even and in_odd load every cycle, but their values count only in cycles marked by in_valid, and both rd_pop and in_valid follow rd_valid."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.data_high", "u_ring_node.data_low"]
to = ["u_cfg_regs.command_address", "u_cfg_regs.command_write", "u_cfg_regs.level_write_data"]
reason = "Ring hold registers, loaded only while the request is low and held while it is high. The core copies them through the command clock gate, enabled by start from the request synchronizer. The command data flops carry the name level_write_data after synthesis."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.response_data"]
to = ["u_ring_node.answer_data_0", "u_ring_node.answer_data_1"]
reason = "Core response hold register, loaded only with the acknowledge rise and held until the next request is served. The ring node copies it through the answer clock gates, enabled only while the acknowledge synchronizer shows it high."

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n", "rst_core_n"]
to = ["u_reset_adc.stage1", "u_reset_adc.stage2"]
reason = "ADC domain reset, asserted at once and released after two clk_adc edges by reset_sync. rst_core_n joins it, so a core reset also clears the FIFO write side."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core.stage2"]
reason = "Core domain reset, asserted at once and released after two clk_core edges by reset_sync."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_reset_ring.stage1", "u_reset_ring.stage2"]
reason = "Ring domain reset, asserted at once and released after two clk_ring edges by reset_sync."

# POWER
[power]
mode = "func"
workload = "test=workload"
