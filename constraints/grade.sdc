# 1.0 GHZ GRADE
# What the speed grade sets: clk_full's period and setup uncertainty and the full-mode budgets of
# the core ports. Every other figure is the same in both grades and stands with the rules.
set full_period 1000
set full_setup_uncertainty 30

# FULL MODE PORTS
set full_ingress_delay 450
set full_ready_delay 400
set full_feed_delay 400
set full_feed_ready_delay 450
