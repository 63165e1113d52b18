# ============================================================================
# eco_resize.tcl : plan of stronger drivers for the slew misses left
# ============================================================================
#
# openroad takes no script arguments, so they come in the environment:
#   ECO_ARGS="-in 5_4_eco_slow.odb -spef 5_4_eco_slow.spef -plan PLAN.txt [-setup_margin PS]
#             [-exclude A.unfit,B.unfit]"
# with DONT_USE_CELLS as for the flow. The -exclude files, written by
# flow/eco_resize.py, name sizes that an earlier pass could not make among
# the neighbours; this plan does not count on them.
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
set ::unfit {}
if {[dict exists $options -exclude]} {
    foreach file [split [dict get $options -exclude] ","] {
        if {[catch {open $file} handle]} {
            puts "ECO FAIL arguments: cannot read $file"
            exit 1
        }
        foreach line [split [read $handle] "\n"] {
            if {[llength $line] == 2} {
                dict set ::unfit [lindex $line 0] [lindex $line 1] 1
            } elseif {[string trim $line] ne ""} {
                puts "ECO FAIL arguments: unreadable line in $file: $line"
                exit 1
            }
        }
        close $handle
    }
    puts "eco resize: [dict size $::unfit] cells with sizes refused by an earlier pass"
}
# A size that an earlier pass could not make for this cell (names as the
# database gives them, as eco_resize.py wrote them).
proc unfit {cell master} {
    set name [[sta::sta_to_db_inst $cell] getName]
    return [expr {[dict exists $::unfit $name] && [dict exists [dict get $::unfit $name] $master]}]
}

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

proc slack_ps_max {} {
    return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# Each replacement is timed at once. Left to pile up, a replacement and
# its undoing before the next timing query gave the timer a wrong state
# (a worst slack of -875 ps where every path group's worst read +11 ps), and
# later queries of found paths stopped OpenSTA.
proc resize_to {cell master} {
    replace_cell $cell $master
    sta::worst_slack_cmd max
}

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
        if {[unfit $cell ${bigger}_ASAP7_75t_$vt]} {
            continue
        }
        resize_to $cell ${bigger}_ASAP7_75t_$vt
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
    resize_to $cell $master
    set picked [concat $first [lmap entry [lsort -real -index 1 $second] {lindex $entry 0}] \
                    [lmap entry [lsort -real -index 1 $third] {lindex $entry 0}]]
    if {![llength $picked]} {
        puts "eco resize: $name: no $kind of $vt meets the limit; left"
        continue
    }
    dict set chosen [get_full_name $cell] [list $master $picked]
    puts "eco resize: [get_full_name $cell] $master -> [join $picked {, }], tried in that order"
}

# ----------------------------------------------------------------------------
# Setup misses left after the swaps, and the cells to upsize on their paths
# ----------------------------------------------------------------------------

# ldec_narrow's global route of run 11 ended at -101.6 ps at SS on
# g_stream[0].u_packer.g_lane[14].u_gate.gate/ENA, from u_turn.c3_go through
# BUFx2 and INVx1 cells that drive long wires (place15590: 34 fF, 227 ps of
# slew at its output, 105 ps of wire to the next gate). Threshold-voltage
# swaps alone took run 10's -80.9 ps on that path to +10.1 ps; a stronger
# size of the same function cuts such a stage's delay more. Each cell that
# drives a pin of the worst path of an endpoint under the margin is tried in
# every larger drive of its function and threshold voltage whose pins have
# the same names (the ASAP7 names give function and drive: NOR2x1, NOR2x2).
# A size is planned when, made alone, it gains at least 2 ps at the endpoint
# and costs nothing in total negative slack or worst slack. Every such cell of
# the path is planned, not only the first that would mend it, since most
# sizes do not fit among their neighbours on the routed block (run 12: 5 of
# 8 in a plan that kept its first size in the session, and none of the one
# that mended the worst endpoint); a second pass plans again from what was
# made.
# As for the swaps, a cell whose hold slack at SS is 40 ps or less is left,
# and clock nets, clock gates and macros are never touched.
set setup_margin 10.0
if {[dict exists $options -setup_margin]} {
    set setup_margin [dict get $options -setup_margin]
}
if {![info exists ::env(DONT_USE_CELLS)]} {
    puts "ECO FAIL arguments: DONT_USE_CELLS is not set"
    exit 1
}
# SDF* stands in the list only to keep synthesis from mapping scan flops
# (flow/scan_swap.tcl makes them); a scan flop may take another drive.
proc barred {name} {
    if {[string match SDFH* $name]} {
        return 0
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
proc pin_names {lib_cell} {
    return [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {get_property $pin name}]]
}
proc tns_ps {} {
    return [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}
# Larger drives of a master, smallest first, by cell width.
proc larger_sizes {master} {
    if {![regexp {^([A-Z0-9]+?)(xp?[0-9][0-9a-z]*)_ASAP7_75t_(R|L|SL)$} $master -> base size vt]} {
        return {}
    }
    set db [ord::get_db]
    set own [$db findMaster $master]
    set own_pins [pin_names [get_lib_cells */$master]]
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
        set name [get_property $lib_cell name]
        if {$name eq $master || [barred $name]
            || ![regexp "^${base}xp?\[0-9\]\[0-9a-z\]*_ASAP7_75t_${vt}\$" $name]} {
            continue
        }
        set other [$db findMaster $name]
        if {$other eq "NULL" || [$other getWidth] < [$own getWidth] || [pin_names $lib_cell] ne $own_pins} {
            continue
        }
        # Same width: only a stronger drive of that width counts (x1 and x2
        # of some functions share a width).
        lappend sizes [list $name [$other getWidth]]
    }
    return [lmap entry [lsort -integer -index 1 $sizes] {lindex $entry 0}]
}

set trials 0
set setup_planned 0
set setup_start [format %.1f [slack_ps_max]]
for {set round 0} {$round < 1 && [slack_ps_max] < $setup_margin && $trials < 4000} {incr round} {
    set state [format "WNS %+.1f ps, TNS %.1f ps" [slack_ps_max] [tns_ps]]
    # The paths' pins are taken by name at once, before any other timing
    # query or trial: a query that searches again or a replaced cell may
    # free the paths that find_timing_paths returned (OpenSTA stopped on an
    # assertion in its vertex table, and once in PathExpanded::expand, when
    # this step read them later).
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
                   -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
    set tried {}
    set work {}
    foreach path $paths {
        set outputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
                lappend outputs [get_full_name $pin]
            }
        }
        lappend work [list [get_full_name [get_property $path endpoint]] $outputs]
    }
    puts [format "eco resize setup round %d: %d worst endpoints under %.0f ps, %s" \
              $round [llength $work] $setup_margin $state]
    set new_trials 0
    foreach item $work {
        lassign $item end_name outputs
        set end_pin [get_pins -quiet $end_name]
        if {$end_pin eq ""} {
            set end_pin [get_ports $end_name]
        }
        foreach pin_name $outputs {
            set pin [get_pins $pin_name]
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $tried $name] || [dict exists $chosen $name]} {
                continue
            }
            dict set tried $name 1
            set master [get_property $cell ref_name]
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
            if {[regexp {^(ICG|fakeram|TAP|FILL|DECAP|SDF|DFF)} $master] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                continue
            }
            set hold [get_property $pin slack_min]
            if {$hold eq "" || $hold <= 40.0} {
                if {$item eq [lindex $work 0]} {
                    puts "eco resize: $name ($master) on the worst path left: hold slack $hold ps at SS"
                }
                continue
            }
            set base_slack [get_property $end_pin slack_max]
            set base_tns [tns_ps]
            set base_wns [slack_ps_max]
            set gains {}
            foreach bigger [larger_sizes $master] {
                if {[unfit $cell $bigger]} {
                    continue
                }
                resize_to $cell $bigger
                incr trials
                incr new_trials
                set slack [get_property $end_pin slack_max]
                if {$slack - $base_slack >= 2.0 && [tns_ps] >= $base_tns - 0.05
                    && [slack_ps_max] >= min($base_wns, $setup_margin) - 0.05} {
                    lappend gains [list $bigger $slack]
                }
            }
            resize_to $cell $master
            if {![llength $gains]} {
                if {$item eq [lindex $work 0]} {
                    puts "eco resize: $name ($master) on the worst path left: no larger size gains 2 ps without a loss elsewhere"
                }
                continue
            }
            # Sizes within 3 ps of the best gain come first, smallest first
            # (gains is in that order), since a larger cell loads its driver
            # more and needs more room; the rest follow by gain.
            set best [lindex [lsort -real -decreasing -index 1 $gains] 0 1]
            set order {}
            set rest {}
            foreach entry $gains {
                if {[lindex $entry 1] >= $best - 3.0} {
                    lappend order [lindex $entry 0]
                } else {
                    lappend rest $entry
                }
            }
            set order [concat $order [lmap entry [lsort -real -decreasing -index 1 $rest] {lindex $entry 0}]]
            dict set chosen $name [list $master $order]
            incr setup_planned
            puts [format "eco resize: %s %s -> %s (setup at %s, %+.1f -> %+.1f ps alone)" $name $master \
                      [join $order {, }] [get_full_name $end_pin] $base_slack $best]
        }
    }
    if {!$new_trials} {
        break
    }
}
# The estimate if the first planned size of every cell were made.
dict for {name swap} $chosen {
    resize_to [get_cells $name] [lindex $swap 1 0]
}
puts [format "eco resize setup: %d cells planned in %d trials; WNS %s -> %+.1f ps at SS if every plan fits, TNS %.1f ps" \
          $setup_planned $trials $setup_start [slack_ps_max] [tns_ps]]

# The plan: one line a cell, "name old_master new_master...", the new masters
# in the order to try. The resize itself, which must keep every wire, is
# flow/eco_resize.py's, and it makes the first that fits.
set plan [open [dict get $options -plan] w]
dict for {name swap} $chosen {
    # The database's name (brackets unescaped), which eco_resize.py looks up.
    puts $plan "[[sta::sta_to_db_inst [get_cells $name]] getName] [lindex $swap 0] [join [lindex $swap 1] { }]"
}
close $plan
puts "eco resize: [dict size $chosen] cells planned in [dict get $options -plan]"
