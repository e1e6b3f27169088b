include = "signoff/pollux_prml.limits.toml"
design = "design.json"

[files]
synth = "build/flow/db/synth.v"
odb = "build/flow/db/final.odb"
gds = "build/flow/db/final.gds"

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

# POWER
[power]
mode = "func"
workload = "test=workload"
