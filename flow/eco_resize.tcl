# ============================================================================
# eco_resize.tcl : plan of stronger drivers for the slew misses left
# ============================================================================
#
# openroad takes no script arguments, so they come in the environment:
#   ECO_ARGS="-in 5_4_eco_slow.odb -spef 5_4_eco_slow.spef -plan PLAN.txt"
#
# After the threshold-voltage swaps of the slow session, a pin over its slew
# limit at SS is mended by a stronger buffer or inverter of the same
# threshold voltage. Run 06 left one: place12176/A at 344.5 ps against 320,
# at the end of 173 um of wire from a BUFx3 (324.7 ps once its driver was
# swapped to SLVT). Every stronger size is tried on the slow session's
# extraction; those that bring the worst load pin under 90% of the limit are
# planned first, smallest first, then those under 95%, lowest slew first, and
# flow/eco_resize.py makes the first that fits among its neighbours.
#
# An incremental detailed route of the routed block to connect a resized
# cell took 39 GB and was still in its first pass after 16 minutes, so the
# resize is made only where the wires can stay as they are: the new cell's
# pins cover every via that lands on the old one's and its extra width is
# filler (flow/eco_resize.py, which leaves any other cell as it is).

foreach {key value} $::env(ECO_ARGS) {
    dict set options $key $value
}
foreach key {-in -spef -plan} {
    if {![dict exists $options $key]} {
        puts "ECO FAIL arguments: ECO_ARGS has no $key"
        exit 1
    }
}
read_db [dict get $options -in]

set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]
set libraries [lsearch -all -inline -regexp -not $libraries {SRAM|_250407}]
if {[llength $libraries] != 15} {
    puts "ECO FAIL libraries: found [llength $libraries] SS Liberty files, expected 15"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
read_spef [dict get $options -spef]

# ----------------------------------------------------------------------------
# Slew misses and the drivers to upsize
# ----------------------------------------------------------------------------

proc net_of {object} {
    if {[catch {get_nets -of_objects $object} net]} {
        set net [get_nets [get_full_name $object]]
    }
    return $net
}

proc slew_violators {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators -digits 1
    }
    set limits {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit]} {
            dict set limits $name $limit
        }
    }
    return $limits
}

# Worst slew over the load pins of a net, in ps.
proc worst_load_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne ""} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Drive strengths in order, by function. Only buffers and inverters are
# upsized here.
set ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

set chosen {}
dict for {name limit} [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts "ECO FAIL slew: cannot find pin $name"
        exit 1
    }
    set net [net_of $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
        puts "eco resize: $name has no driving pin; left"
        continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size kind vt]} {
        puts "eco resize: $name is driven by $master, which is not a buffer or an inverter; left"
        continue
    }
    set ladder [dict get $ladders $kind]
    set start [lsearch -exact $ladder $size]
    # Every stronger size is tried on the old wires. Those under 90% of the
    # limit come first, smallest first, since the new pins change the wires a
    # little; those under 95% follow, lowest slew first, for when no size of
    # the first tier fits among its neighbours (run 08: BUFx12 was the only
    # size under 90% for place12177, and its outline covered a NOR3x1).
    #
    # Sizes under the limit itself come last. On the old wires the estimate
    # equals the extracted slew of the final database (run 09: 293.6 ps for
    # a BUFx8 both ways), and in run 09 every size from BUFx6f up put its Y
    # bar's end under the router's V1.
    set first {}
    set second {}
    set third {}
    foreach bigger [lrange $ladder [expr {$start + 1}] end] {
        replace_cell $cell ${bigger}_ASAP7_75t_$vt
        set slew [worst_load_slew $net]
        if {$slew < 0.90 * $limit} {
            lappend first ${bigger}_ASAP7_75t_$vt
        } elseif {$slew < 0.95 * $limit} {
            lappend second [list ${bigger}_ASAP7_75t_$vt $slew]
        } elseif {$slew < $limit} {
            lappend third [list ${bigger}_ASAP7_75t_$vt $slew]
        }
        puts [format "eco resize: %s as %s: %.1f ps at %s on the old wires" \
                  [get_full_name $cell] ${bigger}_ASAP7_75t_$vt $slew $name]
    }
    replace_cell $cell $master
    set picked [concat $first [lmap entry [lsort -real -index 1 $second] {lindex $entry 0}] \
                    [lmap entry [lsort -real -index 1 $third] {lindex $entry 0}]]
    if {![llength $picked]} {
        puts "eco resize: $name: no $kind of $vt meets the limit; left"
        continue
    }
    dict set chosen [get_full_name $cell] [list $master $picked]
    puts "eco resize: [get_full_name $cell] $master -> [join $picked {, }], tried in that order"
}

# The plan: one line a cell, "name old_master new_master...", the new masters
# in the order to try. The resize itself, which must keep every wire, is
# flow/eco_resize.py's, and it makes the first that fits.
set plan [open [dict get $options -plan] w]
dict for {name swap} $chosen {
    puts $plan "$name [lindex $swap 0] [join [lindex $swap 1] { }]"
}
close $plan
puts "eco resize: [dict size $chosen] cells planned in [dict get $options -plan]"
