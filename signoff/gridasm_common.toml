# What both speed grades of the one layout share: its files, macros, scan, crossings, benches and
# power. Each grade's configuration adds its locked limits, design, modes and port budgets.

# LAYOUT
[files]
synth = "build/synth/gridasm.synth.v"
def = "build/flow/results/6_final.def"
gds = "build/flow/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# CROSSINGS
# The switch enables reach mode control through a two-flop synchronizer. Neither is listed: each
# changes only while the core runs on its own side's clock or is stopped, and each functional mode
# holds the idle side's enable flop output at 0 by case analysis, so no load of that net, the
# synchronizer included, sees it change whatever buffers the layout puts on it. The crossing search
# of release 1.2 finds no crossing into the synchronizer in either mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.reset_flag", "u_regs.ring_ack", "u_rf_timer.capture_toggle", "u_rf_timer.count_gray", "u_rf_timer.flag_stage2", "u_ring.core_request", "u_ring.core_reset_flag_ack"]
reason = "two-flop synchronizers: the ring handshake levels, the Gray time count bit by bit, the capture toggle, the time-base flag and the core-reset flag with its acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.release_stage1_reg", "u_core_reset_sync.release_stage2_reg"]
reason = "core reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rf_n"]
to = ["u_rf_reset_sync.release_stage1_reg", "u_rf_reset_sync.release_stage2_reg"]
reason = "rf reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.release_stage1_reg", "u_ring_reset_sync.release_stage2_reg"]
reason = "ring reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rf_reset_sync.release_stage2_reg", "u_rf_reset_sync.assert_stage2_reg"]
reason = "the rf reset's asynchronous copy clears the time-base flag at once and holds it clear until the synchronous copy has cleared the count and capture; the core sees the flag through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rf_timer.capture", "u_rf_timer.capture_valid"]
to = ["u_sched.capture_held", "u_sched.capture_valid_held"]
reason = "held frame capture, loaded when the synchronized capture toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_write", "u_ring.core_write_data", "u_ring.core_address"]
to = ["u_regs.access_write", "u_regs.access_data", "u_regs.access_address"]
reason = "ring request fields, held by the node and taken after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_status", "u_regs.ring_read_data"]
to = ["u_ring.send_header", "u_ring.send_data"]
reason = "register answer, loaded only by an access and kept through a core reset, taken after the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["u_clock_switch.u_full_enable", "u_clock_switch.u_full_sync1", "u_clock_switch.u_full_sync2", "u_clock_switch.u_eco_enable", "u_clock_switch.u_eco_sync1", "u_clock_switch.u_eco_sync2", "u_mode.select_register"]
to = ["u_clock_switch.u_full_sync1", "u_clock_switch.u_eco_sync1"]
reason = "glitch-free clock switch: each side's first stage takes the select with the other side's whole chain, so a request taken back before a switch ends cannot turn both sides on; the switch's pulse bench measures every output pulse over some 400 switches from an unknown start"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "u_core_reset_sync.release_stage2_reg", "u_core_reset_sync.assert_stage2_reg"]
to = ["u_clock_switch.u_full_sync1", "u_clock_switch.u_eco_sync1", "u_lte_fifo.port_valid_reg", "u_nr_fifo.port_valid_reg", "u_ring.u_core_sync.sync_stage1_reg"]
reason = "the core reset's asynchronous copy asserts with the port and holds until the synchronous copy has been applied and released; it forces ready low, the switch select to full and the core-reset flag to the ring; the switch and the ring node take them through their own synchronizers, and a port valid flop that sees ready fall is cleared by the synchronous reset two cycles later, while ready is still held low"

# EXTRA BENCHES
[[extra_bench]]
top = "gridasm_control_tb"
files = ["tb/gridasm_control_tb.sv"]
plusargs = ["+test=scan_clock", "+test=reset_access", "+test=reset_pulses", "+test=read_race"]

# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# POWER
# Full mode by default, from the workload case alone (its bench run plays realign_leads after it).
# Eco mode's figure comes from the same workload after a switch to clk_eco, in either grade:
# signoff run signoff/gridasm.toml --only power -D power_mode=eco -D "power_workload=+test=workload +eco=1"
[vars]
power_mode = "full"
power_workload = "+test=workload"

[power]
mode = "$power_mode"
workload = "$power_workload"
