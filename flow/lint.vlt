`verilator_config

// Each entry of these arrays is written under its own clock gate, so every
// entry has an always_ff of its own on a different gated clock
lint_off -rule MULTIDRIVEN -file "*/l1i_pass_ctrl.sv" -match "*lq_info*"
lint_off -rule MULTIDRIVEN -file "*/l1i_pass_ctrl.sv" -match "*lq_touch*"
lint_off -rule MULTIDRIVEN -file "*/l1i_pass_ctrl.sv" -match "*pool_*"
lint_off -rule MULTIDRIVEN -file "*/l1i_carry_table.sv" -match "*entry_*"

// The chain step reads the length and finished flag of a decoded origin, not its class and branch bits
lint_off -rule UNUSEDSIGNAL -file "*/l1i_resolver.sv" -match "*'o'*"
