# 1.25 GHZ GRADE
# What the speed grade sets: clk_full's period and setup uncertainty and the full-mode budgets of
# the core ports. Every other figure is the same in both grades and stands with the rules.
set full_period 800
set full_setup_uncertainty 24

# FULL MODE PORTS
set full_ingress_delay 360
set full_ready_delay 320
set full_feed_delay 320
set full_feed_ready_delay 360
