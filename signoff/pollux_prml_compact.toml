include = ["signoff/pollux_prml_compact.limits.toml", "signoff/pollux_prml.common.toml"]
design = "flow/compact/design.json"
patience = 4

# Release 1.1's function: the patched RTL, synthesized in the derivative's own build
[files]
synth = "build/compact/flow/db/synth.v"
odb = "build/compact/flow/db/final.odb"
gds = "build/compact/flow/db/final.gds"

# COVERAGE
[[coverage.exclude]]
module = "cfg_regs"
text = ["default: read_value = '0;"]
reason = "ring_node answers every unmapped address itself with status 84 and raises no request, so a command that reaches cfg_regs outside 0x10-0x1F and 0x20-0x2F is always one of 0x00 to 0x07, each of which has its own case item"
