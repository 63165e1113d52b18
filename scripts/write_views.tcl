# ============================================================================
# write_views.tcl : hand-off views of a routed ldec database
# ============================================================================
#
# openroad takes no script arguments, so they come in the environment:
#   VIEW_ARGS="-db 6_final.odb -spef 6_final.spef -sdc views.sdc -out DIR -corner slow|fast|layout"

foreach {key value} $::env(VIEW_ARGS) {
    dict set options $key $value
}
foreach key {-db -out -corner} {
    if {![dict exists $options $key]} {
        error "VIEW_ARGS has no $key"
    }
}
set out    [dict get $options -out]
set corner [dict get $options -corner]
file mkdir $out
read_db [dict get $options -db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The pin list is written by write_pins.tcl, the same writer that the
# comparison of the two revisions reads.
if {$corner eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out/ldec.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, so that the fast model keeps the fast clock to output.
set library_corner [dict get {slow SS fast FF} $corner]
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${library_corner}_nldm_2*.lib*]
set libraries [lsearch -all -inline -regexp -not $libraries {SRAM|_250407}]
if {[llength $libraries] != 15} {
    error "found [llength $libraries] $library_corner Liberty files, expected 15"
}
foreach library $libraries {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

set ::clock_tree_built 1
source [dict get $options -sdc]
if {[dict exists $options -spef]} {
    read_spef [dict get $options -spef]
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# The model carries the tree's insertion delay, measured from the clock pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ldec_$corner $out/ldec_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 3
