# MODE
set core_clock clk_full
set idle_side eco

source [file join [file dirname [info script]] grade.sdc]

source [file join [file dirname [info script]] ../functional.sdc]
