# Parasitics of the final layout

# Read the final layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistances, which the technology LEF
# leaves out and the extractor reads from the layers. Without them the clock
# nets lost up to half their resistance against sign-off's extraction.
set rules [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rules] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        puts "extract: $via [expr {$kilohms * 1000.0}] ohms a cut"
    }
}
close $rules

# Extract with the platform's rules, as sign-off does. The router's own
# extraction read 8.7% more wire capacitance on the same layout, and its
# routed setup slack 19 ps less than sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
