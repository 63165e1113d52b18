# ============================================================================
# grt_post.tcl : ldec_narrow's global route ends without slew misses, and
#                with the scan-in and SRAM-input hold misses buffered
# ============================================================================

# Sourced by the global-route step in place of global_connect.tcl for
# ldec_narrow only (Makefile, POST_GLOBAL_ROUTE_TCL). ldec's global route of
# run 09 kept the plain hook, and keeps it until ldec is rebuilt.
#
# Order: slew repair, clock-slew buffers, port balance, SRAM-input hold
# buffers, hold repair, scan-in hold buffers, then a last slew repair if the
# hold buffers made a miss. The clock drivers were moved near a rail feed before
# the global route (flow/grt_pre_narrow.tcl).
#
# Run 10: the step's repair_design buffered 670 nets, and its final report
# still listed 29 pins over the 320 ps slew limit (550.7 ps at
# u_context_map.g_row[3].trees[65] D, the table-write bit into trees[65] of
# 16 context-map rows), which sign-off found again once routed (486.3 ps)
# and which no stronger driver could mend on the routed wires. Its
# repair_timing then left hold at -16.9 ps (15 ps margin) on scan-in pins of
# u_context_map's read groups (RSZ-0064), and sign-off failed hold at FF on
# seven of them (-6.3 ps). Both are mended here, before detailed routing, and
# what is left is printed for the global route to be judged on.
#
# ORFS sources this file inside a procedure.

set ::grt_post_margin_slew [expr {$::env(SLEW_MARGIN)}]
set ::grt_post_margin_hold [expr {$::env(HOLD_SLACK_MARGIN)}]

# Parasitics after edits. A net that an odb call reconnects (the retaps
# below) is marked stale by the estimator, and only a placement estimate
# clears that mark; a global-route estimate does not. The next repair then
# stopped with EST-0104 (inconsistent parasitics state): in run 18's
# ldec_narrow, after the port balance had retapped two leaves, the hold
# repair and the scan-in hold chains never ran, and the stage ended at -59.2
# ps of hold, which the detailed route carried to sign-off. A placement
# estimate first, then the global-route one, leaves no stale mark.
proc grt_post_parasitics {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}

proc grt_post_reroute {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    grt_post_parasitics
}

# A step that stops is reported and the stage goes on to its end, so that
# the log shows every step; the stage then fails (below), since a repair
# that did not run leaves misses that global route's figures would not show.
set ::grt_post_failures {}
proc grt_post_fail {step message} {
    puts "grt_post FAIL $step: $message"
    lappend ::grt_post_failures $step
}

proc grt_post_state {label} {
    puts [format "grt_post %s: %d slew, %d capacitance violations; setup WNS %+.1f ps; hold WNS %+.1f ps" $label \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
              [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Sign-off holds every pin to 320 ps of slew at SS, while the platform's
# libraries give the input pins of their logic cells a default limit of
# 4,000 ps, so the repairs never saw a long net's far-end slew: in run 11 the
# net of place15590 (BUFx2, 227 ps at its output) reached 364 ps at
# _83067_/A, 105 ps of wire delay on the worst setup path (-107.6 ps, to a
# packer clock-gate enable), and no repair reported it. The sign-off limit is
# set on the whole design here, so that the slew repair below sees it.
set_max_transition 320 [current_design]

# The detailed placer is run once first (it moves nothing on the legal
# placement): insert_buffer -location legalises through it, and stopped with
# a floating-point exception in dpl::Opendp::pointOffMacro in a session where
# it had not run yet.
grt_post_reroute
grt_post_state "before"

# ----------------------------------------------------------------------------
# Port registers on the routed tree
# ----------------------------------------------------------------------------

# The tree step balances the port registers on placement estimates. In run
# 10 they then stood up to 67 ps after the mean on the built tree and 87 ps
# once routed (limit 53.3 ps at SS); in run 11 the tree step left them within
# 40 ps but for two packer registers on an ungated leaf at +59.6 ps. Here the
# branches are balanced again on the global routes' parasitics, towards
# 30 ps of the mean at the slow corner: a branch (a clock gate, or the leaf
# buffer of an ungated register) whose port registers all stand more than
# 30 ps late is fed from an earlier net of the ungated tree within 60 um whose
# arrival, with 0.3 ps for each um of the way, lies within 10 ps of what the
# branch wants, and one whose port registers all stand more than 30 ps early
# gets a BUFx2 ahead of it. The rounds end with a measure. Hold is repaired
# again afterwards, since a branch that moves earlier launches earlier.
# With the scan chains' ends counted, run 20's first try at 25 ps and with
# no bound on the tap's miss retapped leaves that stood at +30 ps onto taps
# 30 ps off what they wanted, and swung between -40.6 and +41.5 ps.
proc gp_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\S+ clk \^ \(clock} [$path tag]]} {
            set arrival [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    $paths finish
    return $latest
}

proc gp_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc gp_from_clk {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [gp_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The branch of a register's clock pin: its clock gate's CLK pin, or for an
# ungated register the A pin of its leaf buffer
proc gp_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set leaf ""
    for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
        set driver [gp_driver $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^ICG} $master]} {
            return [$cell findITerm CLK]
        }
        if {![regexp {^BUF} $master]} {
            break
        }
        if {$leaf eq ""} {
            set leaf [$cell findITerm A]
        }
        set net [[$cell findITerm A] getNet]
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] && $leaf ne ""} {
        return $leaf
    }
    return ""
}

proc gp_sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc grt_post_port_balance {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set delay_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]

    # The scan ports count too, as in sign-off's clocks check (see the
    # ports session of flow/eco.tcl): run 19's sign-off failed on the last
    # register of chain 0, g_stream[1].u_packer.g_lane[1].lane[0] (57.7 ps
    # after the mean at SS), which this balance had not looked at.
    set port_registers {}
    foreach port [get_ports {fe_* lit_ready scan_in*}] {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                dict set port_registers [get_full_name $cell] 1
            }
        }
    }
    foreach port [get_ports {fe_*_ready fe_table_ready fe_end_valid fe_end_stream* fe_end_bit* lit_* scan_out*}] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
                dict set port_registers [get_full_name $cell] 1
            }
        }
    }

    set edits 0
    for {set round 0} {$round < 5} {incr round} {
        sta::worst_slack_cmd max
        set values {}
        set arrivals {}
        foreach pin [all_registers -clock clk -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] eq "fakeram_256x128"} {
                continue
            }
            set arrival [gp_arrival $pin]
            if {$arrival ne ""} {
                lappend values $arrival
                dict set arrivals [get_full_name $cell] $arrival
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

        set early {}
        set late {}
        set worst 0.0
        foreach name [dict keys $port_registers] {
            if {![dict exists $arrivals $name]} {
                continue
            }
            set offset [expr {[dict get $arrivals $name] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
            set branch [gp_branch [sta::sta_to_db_inst [get_cells $name]]]
            if {$branch eq ""} {
                continue
            }
            if {![dict exists $early $branch] || $offset < [dict get $early $branch]} {
                dict set early $branch $offset
            }
            if {![dict exists $late $branch] || $offset > [dict get $late $branch]} {
                dict set late $branch $offset
            }
        }
        puts [format "grt_post: port round %d, mean %.1f ps, worst port register %+.1f ps" $round $mean $worst]
        if {$round == 4} {
            break
        }

        # Taps: clock nets of the ungated tree
        set taps {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || ![gp_from_clk $net]} {
                continue
            }
            set driver [gp_driver $net]
            if {$driver eq "" ||
                [regexp {^(sram_clock_buffer|clock_balance_buffer|port_skew_buffer|grt_port_buffer)} [[$driver getInst] getName]]} {
                continue
            }
            set arrival [gp_arrival [gp_sta_pin $driver]]
            if {$arrival ne ""} {
                lassign [[$driver getInst] getLocation] x y
                lappend taps [list $net $arrival $x $y]
            }
        }

        set plan {}
        set taken {}
        dict for {branch low} $early {
            set high [dict get $late $branch]
            set pin  [gp_sta_pin $branch]
            set now  [gp_arrival $pin]
            set name [[$branch getInst] getName]
            if {$high > 30.0 && $low > -20.0} {
                set want [expr {$now - ($high + $low) / 2.0}]
                lassign [[$branch getInst] getLocation] bx by
                set best ""
                foreach tap $taps {
                    lassign $tap net arrival tx ty
                    if {$net eq [$branch getNet] || $arrival >= $now - 10.0 ||
                        ([dict exists $taken $net] && [dict get $taken $net] >= 2)} {
                        continue
                    }
                    set distance [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}]
                    if {$distance > 60.0} {
                        continue
                    }
                    set miss  [expr {abs($arrival + 0.3 * $distance - $want)}]
                    set error [expr {$miss + 0.2 * $distance}]
                    if {$miss <= 10.0 && ($best eq "" || $error < $best)} {
                        set best $error
                        set chosen [list $net $arrival $distance]
                    }
                }
                if {$best eq ""} {
                    puts [format "grt_post: %s %+.1f to %+.1f ps, no tap within 60 um that gives %.1f ps within 10 ps" \
                              $name $low $high $want]
                    continue
                }
                dict incr taken [lindex $chosen 0]
                lappend plan [list retap $branch {*}$chosen]
                puts [format "grt_post: %s %+.1f to %+.1f ps, from %s (%.1f ps, %.0f um) for %.1f ps" \
                          $name $low $high [[lindex $chosen 0] getName] [lindex $chosen 1] [lindex $chosen 2] $want]
            } elseif {$low < -30.0 && $high < 20.0} {
                lappend plan [list delay $branch]
                puts [format "grt_post: %s %+.1f to %+.1f ps, one delay buffer" $name $low $high]
            }
        }
        if {![llength $plan]} {
            break
        }
        # Delay buffers first: insert_buffer after a reconnection by odb finds
        # the parasitics stale (EST-0104, seen in the tree step).
        global_route -start_incremental
        foreach step [lsort -index 0 $plan] {
            lassign $step kind branch net
            if {$kind eq "retap"} {
                $branch disconnect
                $branch connect $net
            } else {
                set pin [gp_sta_pin $branch]
                lassign [[$branch getInst] getLocation] x y
                insert_buffer -buffer_cell $delay_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name grt_port_buffer_$edits -net_name grt_port_$edits
                # The resizer may add a suffix to the names: the new net is
                # the one now on the branch pin.
                [$branch getNet] setSigType CLOCK
            }
            incr edits
        }
        detailed_placement
        global_route -end_incremental
        grt_post_parasitics
    }
    puts "grt_post: $edits port branch edits"
    return $edits
}


# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------

# repair_timing ran after the step's repair_design; the same repair again, on
# the nets that the timing repair left.
if {[catch {
    for {set round 0} {$round < 2 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {incr round} {
        repair_design -slew_margin $::grt_post_margin_slew -cap_margin $::grt_post_margin_slew
        grt_post_reroute
        grt_post_state "repair_design round $round"
    }
} message]} {
    grt_post_fail "slew repair" $message
}

# Clock nets are not the resizer's: in run 11 four clock buffer inputs stood
# over the limit after it (clock_balance_buffer_162/A 420.2 ps, the chain hop
# from a far tap; three leaf buffer inputs 352.7 to 375.1 ps). A clock pin
# over 300 ps gets a BUFx12 halfway between it and its driver.
set ::grt_post_clock_buffers 0
proc grt_post_clock_slew {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set buffer [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
    for {set round 0} {$round < 2} {incr round} {
        set plan {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} {
                    continue
                }
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > 300.0} {
                    lappend plan [list $iterm $pin $driver $slew]
                }
            }
        }
        puts "grt_post: clock slew round $round, [llength $plan] clock pins over 300 ps"
        if {![llength $plan]} {
            break
        }
        foreach step $plan {
            lassign $step iterm pin driver slew
            lassign [$driver getLocation] dx dy
            lassign [[$iterm getInst] getLocation] lx ly
            set x [expr {($dx + $lx) / 2.0 / $dbu}]
            set y [expr {($dy + $ly) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -location [list $x $y] -buffer_name grt_clock_buffer_$::grt_post_clock_buffers \
                -net_name grt_clock_$::grt_post_clock_buffers
            incr ::grt_post_clock_buffers
            [$iterm getNet] setSigType CLOCK
            puts [format "grt_post: %s at %.1f ps, a BUFx12 at (%.1f, %.1f) um" [get_full_name $pin] $slew $x $y]
        }
        grt_post_reroute
    }
}
if {[catch {grt_post_clock_slew} message]} {
    grt_post_fail "clock slew" $message
}

# ----------------------------------------------------------------------------
# SRAM input hold, with room for the detailed route
# ----------------------------------------------------------------------------

# The SRAMs' clock comes late (the balance buffers that align it with the
# registers' tree), and their inputs need 50 ps of hold. Run 19 ended this
# step at +14.8 ps of hold, and after detailed routing g_stream[2].g_copy[0]'s
# addr_in[6] stood at -5.8 ps at FF, which the swaps took only to -1.6 ps.
# So every SRAM input whose hold slack lies under the step's margin plus
# 25 ps gets BUFx2 RVT buffers on its worst hold path, one at a time, each at
# the pin nearest the endpoint whose setup slack keeps the setup margin plus
# the largest setup loss that one buffer has cost so far (the address pins
# themselves have under 20 ps of setup at SS). wd_in has no hold check (see
# the functional SDC).
set ::grt_post_macro_target [expr {$::grt_post_margin_hold + 25.0}]
set ::grt_post_macro_buffers 0
proc grt_post_pin_slack {pin side} {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    return [expr {$slack eq "" ? 1e9 : $slack}]
}
proc grt_post_buffer_point {endpoint need} {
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
        if {[grt_post_pin_slack $pin max] >= $need} {
            return $pin
        }
    }
    return ""
}
proc grt_post_macro_hold {hold_buffer dbu} {
    set setup_margin $::env(SETUP_SLACK_MARGIN)
    set step_loss 0.0
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $::grt_post_macro_target \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_pins -quiet $pin] eq "" || [get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x128"} {
            continue
        }
        lappend pins $pin
    }
    puts [format "grt_post: %d SRAM input pins under %.1f ps of hold" [llength $pins] $::grt_post_macro_target]
    if {![llength $pins]} {
        return
    }
    global_route -start_incremental
    foreach pin $pins {
        set name [get_full_name $pin]
        set hold_before  [grt_post_pin_slack $pin min]
        set setup_before [grt_post_pin_slack $pin max]
        set count 0
        set stop "target reached"
        while {[grt_post_pin_slack $pin min] < $::grt_post_macro_target} {
            if {$count >= 8} {
                set stop "8 buffers"
                break
            }
            set at [grt_post_buffer_point $pin [expr {$setup_margin + $step_loss}]]
            if {$at eq ""} {
                set stop [format "no pin on the hold path keeps %.1f ps of setup" [expr {$setup_margin + $step_loss}]]
                break
            }
            set setup [grt_post_pin_slack $at max]
            set box [[sta::sta_to_db_pin $at] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            insert_buffer -buffer_cell $hold_buffer -net [get_full_name [get_nets -of_objects $at]] -load_pins $at \
                -location [list $x $y] -buffer_name macro_hold_buffer_$::grt_post_macro_buffers \
                -net_name macro_hold_$::grt_post_macro_buffers
            incr ::grt_post_macro_buffers
            incr count
            set step_loss [expr {max($step_loss, $setup - [grt_post_pin_slack $at max])}]
        }
        puts [format "grt_post: %s hold %+.1f -> %+.1f ps, setup %+.1f -> %+.1f ps, %d buffers (%s)" \
                  $name $hold_before [grt_post_pin_slack $pin min] $setup_before [grt_post_pin_slack $pin max] $count $stop]
    }
    detailed_placement
    global_route -end_incremental
    grt_post_parasitics
}

# ----------------------------------------------------------------------------
# Port balance and hold repair, on the final clock
# ----------------------------------------------------------------------------

# Run 11 balanced the port branches and repaired hold before the slew repair
# and the clock-slew buffers above; one of those buffers (on the leaf that
# clocks u_table_write.g_pair[1]'s gate) then moved its registers' clock, and
# their paths into g_stream[2].g_copy[0]'s address pins missed hold by
# 13.6 ps at FF in run 12's sign-off, where the routed block's ECO could not
# mend them. So every step that moves a clock or adds a buffer to a data net
# comes first, and hold is repaired last, on the clock as it will stay.
# The SRAM inputs get their buffers between the two: in run 20 the route's
# own hold repair stood at -13 to -16 ps on SRAM address pins for its last
# half hour, which only a buffer on a branch with setup room can mend.
if {[catch {grt_post_port_balance} message]} {
    grt_post_fail "port balance" $message
}
if {[catch {
    grt_post_macro_hold [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] [[ord::get_db_block] getDbUnitsPerMicron]
    grt_post_state "SRAM input hold"
} message]} {
    grt_post_fail "SRAM input hold" $message
}
puts "grt_post: $::grt_post_macro_buffers SRAM input hold buffers"
if {[catch {
    repair_timing_helper -hold
    grt_post_reroute
    grt_post_state "port balance and hold repair"
} message]} {
    grt_post_fail "hold repair" $message
}

# ----------------------------------------------------------------------------
# Scan-in hold
# ----------------------------------------------------------------------------

# A scan-in pin whose hold slack lies under the step's margin gets a chain of
# buffers of its own (the slowest threshold voltage, BUFx2) ahead of it,
# beside its flop, one for each 8 ps missing and at most 12 a round; the
# next round looks again. Only SI pins are buffered here: they carry the
# shift path alone, so the functional paths are not touched. In run 11 the
# step's repair_timing left such pins at up to -105 ps.
set hold_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::grt_post_si_buffers 0
proc grt_post_si_hold {hold_buffer dbu} {
    for {set round 0} {$round < 4} {incr round} {
        set pins {}
        set worst 0.0
        foreach path [find_timing_paths -path_delay min -slack_max $::grt_post_margin_hold \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] eq "SI"} {
                set slack [get_property $path slack]
                lappend pins [list $pin $slack]
                set worst [expr {min($worst, $slack)}]
            }
        }
        puts [format "grt_post: hold round %d, %d scan-in pins under %s ps, worst %+.1f ps" \
                  $round [llength $pins] $::grt_post_margin_hold $worst]
        if {![llength $pins]} {
            break
        }
        foreach item $pins {
            lassign $item pin slack
            set count [expr {min(12, max(1, int(ceil(($::grt_post_margin_hold - $slack) / 8.0))))}]
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            for {set i 0} {$i < $count} {incr i} {
                set net [get_full_name [get_nets -of_objects $pin]]
                insert_buffer -buffer_cell $hold_buffer -net $net -load_pins $pin \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name si_hold_buffer_$::grt_post_si_buffers -net_name si_hold_$::grt_post_si_buffers
                incr ::grt_post_si_buffers
            }
        }
        grt_post_reroute
    }
}
if {[catch {grt_post_si_hold $hold_buffer $dbu} message]} {
    grt_post_fail "scan-in hold" $message
}
puts "grt_post: $::grt_post_si_buffers scan-in hold buffers"

# A slew miss that the hold buffers made is repaired once more; repair_design
# only adds delay on data nets, so hold stays as it is.
if {[catch {
    if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
        repair_design -slew_margin $::grt_post_margin_slew -cap_margin $::grt_post_margin_slew
        grt_post_reroute
        grt_post_state "repair_design after hold"
    }
} message]} {
    grt_post_fail "slew repair after hold" $message
}
grt_post_state "after"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -format end

if {[llength $::grt_post_failures]} {
    error "grt_post: [llength $::grt_post_failures] steps stopped: [join $::grt_post_failures {, }]"
}
write_guides $::env(RESULTS_DIR)/route.guide
source [file join [file dirname [info script]] global_connect.tcl]
