# Parasitics of the final layout as sign-off extracts them: from the DEF, with the kit's one set of
# extraction rules and the via resistances of the platform's wire settings, which the technology
# LEF leaves at 0.
foreach lef $::env(PARASITICS_LEFS) { read_lef $lef }
read_def $::env(PARASITICS_DEF)

# VIA RESISTANCE
# setRC.tcl gives each via layer in kilohms, and the extraction reads ohms from the layer.
set channel [open $::env(PLATFORM_HOME)/setRC.tcl]
set settings [read $channel]
close $channel
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings]
if {![llength $vias]} { error "no via resistance in $::env(PLATFORM_HOME)/setRC.tcl" }
foreach {line layer kilohms} $vias {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
    puts "via $layer: [expr {$kilohms * 1000}] ohm"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_HOME)/rcx_patterns.rules
write_spef $::env(PARASITICS_SPEF)
