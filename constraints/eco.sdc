# MODE
set core_clock clk_eco
set idle_side full

source [file join [file dirname [info script]] grade.sdc]

source [file join [file dirname [info script]] functional.sdc]
