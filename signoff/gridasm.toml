include = ["signoff/gridasm.limits.toml", "signoff/gridasm_common.toml"]
design = "design.json"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "eco"
sdc = ["constraints/eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Budgets that the specification sets where the locked limits are silent, and every port's
# driver and load.
[[timing.port]]
name = "lte_ready"
modes = ["full"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "nr_ready"
modes = ["full"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "lte_ready"
modes = ["eco"]
output_ns = [0.0, 0.814]

[[timing.port]]
name = "nr_ready"
modes = ["eco"]
output_ns = [0.0, 0.814]

[[timing.port]]
name = "ifft_ready"
modes = ["full"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "ifft_ready"
modes = ["eco"]
input_ns = [0.0, 0.915]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# TEST PORTS
# Shift mode bounds every port against the scan clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
