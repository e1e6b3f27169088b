`verilator_config
// Scan inputs are wired by the flow after synthesis
lint_off -rule UNUSEDSIGNAL -file "*pollux_prml.sv" -match "*scan_in*"
