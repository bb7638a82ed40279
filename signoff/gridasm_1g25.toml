include = ["signoff/gridasm_1g25.limits.toml", "signoff/gridasm_common.toml"]
name = "gridasm_1g25"
design = "design_1g25.json"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/1g25/full.sdc"]

[[mode]]
name = "eco"
sdc = ["constraints/1g25/eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g25/shift.sdc"]

# PORTS
# Budgets that the specification sets where the locked limits are silent, and every port's
# driver and load.
[[timing.port]]
name = "lte_ready"
modes = ["full"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "nr_ready"
modes = ["full"]
output_ns = [0.0, 0.320]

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
input_ns = [0.0, 0.360]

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
