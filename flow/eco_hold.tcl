# ============================================================================
# eco_hold.tcl : delay buffers for the hold misses that the swaps left, on
#                the routed database, with an incremental route
# ============================================================================
#
# Run through ORFS's 'make run', so that the platform's libraries of both
# corners, its layers and its fill cells come with the session:
#   ECO_ARGS="-in 5_4_eco_fast.odb -spef 5_4_eco_fast.spef -out 5_4_eco_hold.odb
#             -target PS -setup PS [-bar PS] [-plan_only 1 | -no_route 1]"
# (-in and -out name files in the results folder; -spef is a path, or
# 'estimate' for global-route parasitics, with which the plan can be tried
# on a global-routed database; -bar, 0 by default, is the hold slack under
# which a pin is buffered; -no_route stops after the incremental global
# route, for a try on a database that has no detailed route.)
#
# The threshold-voltage swaps of flow/eco.tcl mend about 10 ps of hold at an
# endpoint; what they leave gets delay buffers here.
#
# Each register data pin (D or SI) or SRAM input pin whose hold slack at
# either corner lies under 0 (the bar) gets BUFx2 RVT buffers on its worst
# hold path, one at a time until its hold slack reaches the target, each at
# the pin nearest the endpoint whose setup slack keeps the setup margin plus
# the largest setup loss that one buffer has cost so far (buffer_point
# below). Ports, clock gates and SRAM clock pins are left to sign-off. The wires are
# the extraction of the last swap session, read for both corners; the new
# nets are timed without wire. With no such pin the input is copied, so a
# layout that the swaps closed is left exactly as it was.
#
# The buffers are legalised with every other cell locked, the nets whose
# loads changed lose their wires, and the incremental global route and
# detailed route connect them; fill cells are placed again.

source $::env(SCRIPTS_DIR)/load.tcl

foreach {key value} $::env(ECO_ARGS) {
    dict set options $key $value
}
foreach key {-in -spef -out -target -setup} {
    if {![dict exists $options $key]} {
        puts "ECO HOLD FAIL arguments: ECO_ARGS has no $key"
        exit 1
    }
}
set target [dict get $options -target]
set bar [expr {[dict exists $options -bar] ? [dict get $options -bar] : 0}]
set setup_margin [dict get $options -setup]
set in  $::env(RESULTS_DIR)/[dict get $options -in]
set out $::env(RESULTS_DIR)/[dict get $options -out]
set log_prefix "eco hold"

load_design [dict get $options -in] 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)
if {[dict get $options -spef] eq "estimate"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner [dict get $options -spef]
    }
}

proc slack_ps {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}
proc report_state {label} {
    puts [format "eco hold %s: setup WNS %+.1f ps, TNS %.1f ps; hold WNS %+.1f ps, %d hold endpoints under 0" $label \
              [slack_ps max] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [slack_ps min] \
              [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]]
}
report_state "before"

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set candidates {}
set left 0
foreach path [find_timing_paths -path_delay min -slack_max $bar -group_path_count 1000000 -endpoint_path_count 1] {
    set pin   [get_property $path endpoint]
    set start [get_property $path startpoint]
    set name  [get_full_name $pin]
    set why ""
    if {[get_ports -quiet $name] ne ""} {
        set why "output port"
    } elseif {[get_ports -quiet [get_full_name $start]] ne ""} {
        set why "path from a port"
    } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            set why "SRAM clock pin"
        }
    } elseif {[get_property $pin lib_pin_name] ni {D SI}} {
        set why "not a register data pin"
    } elseif {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set why "not a flip-flop"
    }
    if {$why ne ""} {
        puts [format "eco hold: %s %+.1f ps left (%s)" $name [get_property $path slack] $why]
        incr left
        continue
    }
    lappend candidates $pin
}
puts "eco hold: [llength $candidates] register data and SRAM input pins under $bar ps, $left other endpoints left to sign-off"

if {![llength $candidates]} {
    file copy -force $in $out
    puts "eco hold: nothing to buffer; [file tail $out] is a copy of [file tail $in]"
    exit
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set step_loss 35.0
set made 0
set new_insts {}
set touched_nets {}
remove_fillers
# The detailed placer runs once first (it moves nothing on the legal
# placement): insert_buffer -location legalises through it (see
# flow/grt_post.tcl).
detailed_placement
global_route -start_incremental

# get_property gives slack in the SDC's time unit (ps).
proc pin_slack {pin side} {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    return [expr {$slack eq "" ? 1e9 : $slack}]
}

# Where a buffer goes: walking the worst hold path back from the endpoint,
# the first cell input (or the endpoint itself) whose setup slack keeps the
# margin plus one buffer's loss. Run 19's ldec_narrow had its last miss at
# g_stream[2].g_copy[0]'s addr_in[6], whose own setup slack (+17.7 ps) left
# no room, while the hold path's branch from u_table_write.g_pair[1].row[6]
# has hundreds of ps of setup slack before it joins the address path.
proc buffer_point {endpoint need} {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
    if {$path eq ""} {
        return ""
    }
    set pins {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
    }
    foreach pin [lreverse $pins] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        if {[get_ports -quiet [get_full_name $pin]] ne ""} {
            return ""
        }
        if {[pin_slack $pin max] >= $need} {
            return $pin
        }
    }
    return ""
}

foreach pin $candidates {
    set name [get_full_name $pin]
    set hold_before  [pin_slack $pin min]
    set setup_before [pin_slack $pin max]
    set count 0
    set stop "target reached"
    set points {}
    while {[pin_slack $pin min] < $target} {
        if {$count >= 12} {
            set stop "12 buffers"
            break
        }
        set at [buffer_point $pin [expr {$setup_margin + $step_loss}]]
        if {$at eq ""} {
            set stop [format "no pin on the hold path keeps %.1f ps of setup" [expr {$setup_margin + $step_loss}]]
            break
        }
        set setup [pin_slack $at max]
        # Beside the pin itself: an SRAM's pins lie on its west edge, far
        # from its origin.
        set box [[sta::sta_to_db_pin $at] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set net [get_nets -of_objects $at]
        dict set touched_nets [get_full_name $net] 1
        insert_buffer -buffer_cell $buffer_cell -net [get_full_name $net] -load_pins $at \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold_eco_buffer_$made -net_name hold_eco_net_$made
        # The resizer may add a suffix to the names: the new buffer is the
        # one that now drives the pin.
        set net [get_nets -of_objects $at]
        dict set touched_nets [get_full_name $net] 1
        dict set new_insts [get_full_name [get_cells -of_objects \
            [get_pins -of_objects $net -filter "direction==output"]]] 1
        lappend points [get_full_name $at]
        incr made
        incr count
        set step_loss [expr {max($step_loss, $setup - [pin_slack $at max])}]
    }
    puts [format "eco hold: %s hold %+.1f -> %+.1f ps, setup %+.1f -> %+.1f ps, %d buffers at %s (%s)" \
              $name $hold_before [pin_slack $pin min] $setup_before [pin_slack $pin max] $count \
              [expr {[llength $points] ? [join [lsort -unique $points] {, }] : "-"}] $stop]
}
puts [format "eco hold: %d buffers on %d pins; largest setup loss of one buffer %.1f ps" $made [llength $candidates] $step_loss]
report_state "after insertion (new nets without wire)"

if {[dict exists $options -plan_only]} {
    puts "eco hold: plan only, no database written"
    exit
}

if {!$made} {
    file copy -force $in $out
    puts "eco hold: no buffer fits; [file tail $out] is a copy of [file tail $in]"
    exit
}

# ----------------------------------------------------------------------------
# Legalise, route, fill
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Every net with a new buffer pin loses its wires: the nets that lost a load
# and the new ones (which have none yet).
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[dict exists $options -no_route]} {
    puts "eco hold: legalised and globally routed; stopped before the detailed route (-no_route), no database written"
    exit
}

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco_hold.log \
    {*}$::env(DETAILED_ROUTE_ARGS)
if {![design_is_routed]} {
    puts "ECO HOLD FAIL route: the design has unrouted nets"
    exit 1
}
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] global_connect.tcl]
write_db $out
puts "eco hold: wrote [file tail $out]"
