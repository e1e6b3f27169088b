include = ["signoff/pollux_prml.limits.toml", "signoff/pollux_prml.common.toml"]
design = "design.json"
# A flat block of 70,000 cells and six SRAMs: every tool gets four times its time-out
patience = 4

[files]
synth = "build/flow/db/synth.v"
odb = "build/flow/db/final.odb"
gds = "build/flow/db/final.gds"

# COVERAGE
[[coverage.exclude]]
module = "cfg_regs"
text = ["default: read_value = '0;"]
reason = "ring_node answers every unmapped address itself with status 84 and raises no request, so a command that reaches cfg_regs outside 0x10-0x1F and 0x20-0x2F is always one of 0x00 to 0x07, each of which has its own case item"
