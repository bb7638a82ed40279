# MODE
# Shift mode runs on scan_clk alone and is the same in both grades.
source [file join [file dirname [info script]] ../shift.sdc]
