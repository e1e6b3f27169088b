include = ["signoff/pollux_prml.limits.toml", "signoff/pollux_prml.common.toml"]
design = "eco/loop_freq/design.json"
patience = 4

# The patched RTL as synthesized is what the changed netlist is proved against
[files]
synth = "build/eco/loop_freq/flow/db/synth.v"
odb = "build/eco/loop_freq/flow/db/final.odb"
gds = "build/eco/loop_freq/flow/db/final.gds"

# ECO ON RELEASE 1.0
[frozen]
start = "build/flow/db/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Derived from the patch. Sign-off counts the 36 cells that are not diodes: one
# or2b in the ring node's map, three decode cells, and a buffer and an a21o for
# each of the 16 read bits. The rerouted nets are the 36 new nets and the 42
# start nets that gain or lose a pin: the map net and the first-row decode,
# 8 command address bits, 16 integrator bits and 16 read values.
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78

# COVERAGE
[[coverage.exclude]]
module = "cfg_regs"
text = ["default: read_value = '0;"]
reason = "ring_node answers every unmapped address itself with status 84 and raises no request, so a command that reaches cfg_regs outside 0x10-0x1F and 0x20-0x2F is always one of 0x00 to 0x07, each of which has its own case item"
