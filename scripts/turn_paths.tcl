# ============================================================================
# turn_paths.tcl : worst C1, C2 and C3 paths of the turn at SS
# ============================================================================

foreach library $::env(PATHS_LIBS) {
    read_liberty $library
}
read_db $::env(PATHS_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [info exists ::env(PATHS_SPEF)]
read_sdc $::env(PATHS_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(PATHS_SPEF)]} {
    read_spef $::env(PATHS_SPEF)
} else {
    estimate_parasitics -placement
}

set copy0    [get_pins -hierarchical {g_stream[*].g_copy[0].u_bank.u_sram.u_macro/addr_in[*]}]
set copies12 [concat [get_pins -hierarchical {g_stream[*].g_copy[1].u_bank.u_sram.u_macro/addr_in[*]}] \
                     [get_pins -hierarchical {g_stream[*].g_copy[2].u_bank.u_sram.u_macro/addr_in[*]}]]
set outputs  [get_pins -hierarchical {g_stream[*].g_copy[*].u_bank.u_sram.u_macro/clk}]

# C3: next A address from the registered trees of context-map port 2
puts "=== C3: port 2 trees to copy 0 ==="
report_checks -path_delay max -from [get_cells u_context_map.read2_group*] -to $copy0 -fields {fanout cap slew} -digits 1

# C1: B addresses from A's registered length, into all three copies
puts "=== C1: A's entry to copies 1 and 2 ==="
report_checks -path_delay max -from [get_cells u_turn.c1_a_entry*] -to $copies12 -fields {fanout cap slew} -digits 1
puts "=== C1: A's entry to copy 0 ==="
report_checks -path_delay max -from [get_cells u_turn.c1_a_entry*] -to $copy0 -fields {fanout cap slew} -digits 1

# C2: macro read data through the late select
puts "=== C2: macro read to registers ==="
report_checks -path_delay max -from $outputs -fields {fanout cap slew} -digits 1

puts "=== worst path overall ==="
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
