# ============================================================================
# eco.tcl : timing ECO on the routed database, one corner a session
# ============================================================================
#
# openroad takes no script arguments, so they come in the environment:
#   ECO_ARGS="-in 5_3_fillcell.odb -out 5_4_eco.odb -corner slow|typical|fast -margin PS [-skew 1 | -ports PS]"
# It writes 5_4_eco.swaps and 5_4_eco.spef; flow/eco_apply.py writes 5_4_eco.odb.
#
# The routed wires are extracted with the platform's rules and timed with the
# libraries of one corner only, since with several corners loaded OpenSTA
# mixes their clock latencies and misreads hold at the ports.
#
# slow: setup misses are repaired by threshold-voltage swaps alone. A swap
#       keeps the cell's footprint and pins, so no cell moves and no wire
#       changes; only the GDS is written again.
# typical: the driver of each clock pin whose slew passes the margin (in ps,
#       inside the 60 ps limit at TT) is swapped to a faster threshold voltage.
# slow with -skew 1: useful skew for the setup misses that swaps and resizes
#       left, by a slower threshold voltage on the capture register's clock
#       leaf buffer (below).
# slow with -ports PS: a port register further than PS from the port
#       registers' mean clock arrival is brought nearer it by its leaf
#       buffer's threshold voltage (below).
# fast: hold misses are repaired the same way, towards slower cells.
# A miss that swaps cannot mend stays for sign-off to report.

foreach {key value} $::env(ECO_ARGS) {
    dict set options $key $value
}
foreach key {-in -out -corner -margin} {
    if {![dict exists $options $key]} {
        puts "ECO FAIL arguments: ECO_ARGS has no $key"
        exit 1
    }
}
set corner [dict get $options -corner]
set margin [dict get $options -margin]
read_db [dict get $options -in]

set library_corner [dict get {slow SS typical TT fast FF} $corner]
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${library_corner}_nldm_2*.lib*]
set libraries [lsearch -all -inline -regexp -not $libraries {SRAM|_250407}]
if {[llength $libraries] != 15} {
    puts "ECO FAIL libraries: found [llength $libraries] $library_corner Liberty files, expected 15"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The timer sees the extraction only once it is read back as SPEF.
set spef [file rootname [dict get $options -out]].spef
write_spef $spef
read_spef $spef

proc slack_ps {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

proc report_state {label} {
    puts [format "eco %s: setup WNS %+.1f ps, TNS %.1f ps; hold WNS %+.1f ps" $label \
              [slack_ps max] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [slack_ps min]]
}

# An output port has a net of its own name, which get_nets -of_objects
# does not accept a port for.
proc net_of {object} {
    if {[catch {get_nets -of_objects $object} net]} {
        set net [get_nets [get_full_name $object]]
    }
    return $net
}

# extract_parasitics drops the router's patches from the database in memory
# (129,825 of them on 45,206 nets in run 07), so this session writes no
# database: it writes its swaps, and flow/eco_apply.py makes them on the
# routed database as it was read.
set ::initial_master {}
proc remember {cell} {
    set name [get_full_name $cell]
    if {![dict exists $::initial_master $name]} {
        dict set ::initial_master $name [get_property $cell ref_name]
    }
}

# Endpoints whose worst path has less slack than the margin, from the
# timer's own path search, so that clock-gating checks at the ICG enables
# and the macros' input pins count as well as register data pins and
# outputs. all_registers -data_pins leaves out the clock gates: ldec_narrow's
# global route (run 09) left -60.4 ps at SS on g_stream[0].u_packer.g_lane[14]
# .u_gate.gate/ENA, which the ECO never saw.
proc ends_under {side margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    return $ends
}

report_state "before"

# Useful skew: a register that still misses setup after the swaps and the
# resizes is clocked later by its leaf buffer's next slower threshold voltage
# (SLVT to LVT, LVT to RVT), which keeps the footprint and the wires. Run 13b
# of ldec_narrow left u_turn.c2_b_tree[4] at -3.1 ps on the C2 path; its leaf
# buffer clkbuf_leaf_85_clk_regs (BUFx12 LVT) in RVT arrives 10.7 ps later at
# SS (4.2 ps at FF), the leaf's pin slew at TT goes from 17.4 to 19.3 ps, and
# the worst launch from its sinks falls from 220.0 to 208.3 ps. A swap is kept
# only if the endpoint gains, the worst slack does not fall, every register on
# the leaf keeps the margin as a launch point and 20 ps of hold at this corner
# on its data inputs (the fast session then judges hold at FF), and no
# register on the leaf has a port on its D or Q net or is a clock gate, so
# that the port-register budget and the gated branches stay as built.
proc leaf_state {net} {
    set launch 1e9
    set hold 1e9
    set clean 1
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {^ICG} $master]} {
            set clean 0
        }
        if {![regexp {^(SDF|DFF)} $master]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[get_full_name $pin] eq [get_full_name $load]} {
                continue
            }
            if {[get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] ne ""} {
                set clean 0
            }
            if {[get_property $pin direction] eq "output"} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $launch} {
                    set launch $slack
                }
            } else {
                set slack [get_property $pin slack_min]
                if {$slack ne "" && $slack < $hold} {
                    set hold $slack
                }
            }
        }
    }
    return [list $launch $hold $clean]
}

# Port registers to the mean: the port budgets count from the mean clock
# arrival at all of clk's registers (mean_clock_arrival of the SDC's helper,
# which the sign-off clocks check uses too), and each register on a port path
# must stay within 53 ps of it. A register's arrival is taken as that helper
# takes it: midway between its early and late latency, so that the derates
# of the SDC cancel. Run 18's ldec_narrow showed why both matter: measured
# from the port registers' own mean (585.0 ps) with the late latency alone,
# g_stream[1].u_packer.g_lane[1].lane[0] stood 23.7 ps off and was left,
# while sign-off put it 57.1 ps after the registers' mean of 545.2 ps.
# Routing can leave one on a slow leaf past the limit (run 18's ldec:
# u_table_write.ready_q 59.6 ps late at SS in sign-off). A register further
# from the mean than the limit gets its leaf buffer in the next faster
# threshold voltage if late (RVT to LVT, LVT to SLVT), or the next slower if
# early. A swap is kept only if the register comes nearer the mean, the worst
# setup slack keeps the margin or does not fall, and the leaf keeps the margin
# as a launch point and 20 ps of hold at this corner (the fast session then
# judges hold at FF).
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\S+ clk \^ \(clock} [$path tag]]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc port_offsets {registers} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk]
    set offsets {}
    foreach name $registers {
        set arrival [clock_arrival [get_pins $name/CLK]]
        if {$arrival ne ""} {
            dict set offsets $name [expr {$arrival - $mean}]
        }
    }
    return [list $mean $offsets]
}

if {$corner eq "slow" && [dict exists $options -ports]} {
    set limit [dict get $options -ports]
    set registers {}
    # The scan ports count too: sign-off's clocks check counts the last
    # register of each chain, whose output is scan_out, among the port
    # registers (run 19's ldec_narrow: g_stream[1].u_packer.g_lane[1].lane[0],
    # the last register of chain 0, 57.7 ps after the mean at SS, which the
    # session had not measured; it counted 2,056 port registers against
    # sign-off's 2,082).
    foreach port [get_ports {fe_* lit_ready scan_in*}] {
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""
                && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
                dict set registers [get_full_name $cell] 1
            }
        }
    }
    foreach port [get_ports {fe_*_ready fe_table_ready fe_end_valid fe_end_stream* fe_end_bit* lit_* scan_out*}] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""
                && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
                dict set registers [get_full_name $cell] 1
            }
        }
    }
    set registers [dict keys $registers]
    lassign [port_offsets $registers] mean offsets
    set spread [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
    puts [format "eco ports before: %d port registers, mean arrival at clk's registers %.1f ps, furthest port register %.1f ps from it" \
              [llength $registers] $mean $spread]
    set faster [dict create R L L SL]
    set slower [dict create SL L L R]
    set swapped 0
    set tried {}
    dict for {name offset} $offsets {
        if {abs($offset) <= $limit} {
            continue
        }
        set clock_net [get_nets -of_objects [get_pins $name/CLK]]
        set buffer [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction==output"]]
        set master [get_property $buffer ref_name]
        if {[dict exists $tried [get_full_name $buffer]]} {
            continue
        }
        dict set tried [get_full_name $buffer] 1
        set twins [expr {$offset > 0 ? $faster : $slower}]
        if {![regexp {^(BUF\w+_ASAP7_75t_)(SL|L|R)$} $master -> stem vt] || ![dict exists $twins $vt]
            || [get_lib_cells -quiet */${stem}[dict get $twins $vt]] eq ""} {
            puts [format "eco ports: %s %+.1f ps from the mean, clocked by %s (%s), which has no twin that way; left" \
                      $name $offset [get_full_name $buffer] $master]
            continue
        }
        set target ${stem}[dict get $twins $vt]
        set worst_before [slack_ps max]
        lassign [leaf_state $clock_net] launch_before hold_before clean
        remember $buffer
        replace_cell $buffer $target
        set worst_after [slack_ps max]
        lassign [leaf_state $clock_net] launch_after hold_after clean
        lassign [port_offsets $registers] mean_after offsets_after
        set offset_after [dict get $offsets_after $name]
        set line [format "%s %s -> %s: %s %+.1f -> %+.1f ps from the mean, worst %.1f -> %.1f ps, leaf launch %.1f -> %.1f ps, leaf hold %.1f -> %.1f ps" \
                      [get_full_name $buffer] $master $target $name $offset $offset_after $worst_before $worst_after \
                      $launch_before $launch_after $hold_before $hold_after]
        if {abs($offset_after) < abs($offset) && ($worst_after >= $margin || $worst_after >= $worst_before)
            && $launch_after >= $margin && $hold_after >= 20.0} {
            puts "eco ports swap: $line"
            set offsets $offsets_after
            incr swapped
        } else {
            replace_cell $buffer $master
            slack_ps max
            puts "eco ports: refused $line"
        }
    }
    lassign [port_offsets $registers] mean offsets
    set spread [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
    puts "eco ports: $swapped clock leaf buffers swapped"
    puts [format "eco ports after: mean arrival %.1f ps, furthest %.1f ps from it" $mean $spread]
    report_state "after"
} elseif {$corner eq "slow" && [dict exists $options -skew]} {
    set slower [dict create SL L L R]
    set skewed 0
    set tried {}
    foreach end [ends_under max 0.0] {
        set name [get_full_name $end]
        if {[catch {get_cells -of_objects $end} cell] || $cell eq ""
            || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            puts "eco skew: $name is not a register's data pin; left"
            continue
        }
        set clock_pin ""
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            puts "ECO FAIL skew: $name has no CLK pin"
            exit 1
        }
        set clock_net [get_nets -of_objects $clock_pin]
        set driver [get_pins -quiet -of_objects $clock_net -filter "direction==output"]
        set buffer [get_cells -of_objects $driver]
        set master [get_property $buffer ref_name]
        if {[dict exists $tried [get_full_name $buffer]]} {
            continue
        }
        dict set tried [get_full_name $buffer] 1
        if {![regexp {^(BUF\w+_ASAP7_75t_)(SL|L)$} $master -> stem vt]
            || [get_lib_cells -quiet */${stem}[dict get $slower $vt]] eq ""} {
            puts "eco skew: $name clocked by [get_full_name $buffer] ($master), which has no slower twin; left"
            continue
        }
        set target ${stem}[dict get $slower $vt]
        set end_before [get_property $end slack_max]
        set worst_before [slack_ps max]
        lassign [leaf_state $clock_net] launch_before hold_before clean
        if {!$clean} {
            puts "eco skew: $name clocked by [get_full_name $buffer], whose leaf holds a port register or a clock gate; left"
            continue
        }
        remember $buffer
        replace_cell $buffer $target
        set end_after [get_property $end slack_max]
        set worst_after [slack_ps max]
        lassign [leaf_state $clock_net] launch_after hold_after clean
        set line [format "%s %s -> %s: %s %.1f -> %.1f ps, worst %.1f -> %.1f ps, leaf launch %.1f -> %.1f ps, leaf hold %.1f -> %.1f ps" \
                      [get_full_name $buffer] $master $target $name $end_before $end_after $worst_before $worst_after \
                      $launch_before $launch_after $hold_before $hold_after]
        if {$end_after > $end_before && $worst_after >= $worst_before && $launch_after >= $margin && $hold_after >= 20.0} {
            puts "eco skew swap: $line"
            incr skewed
        } else {
            replace_cell $buffer $master
            slack_ps max
            puts "eco skew: refused $line"
        }
    }
    puts "eco skew: $skewed clock leaf buffers swapped"
    report_state "after"
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
} elseif {$corner eq "slow"} {
    # Setup misses are mended by swapping a cell of the long path to a faster
    # threshold voltage (RVT to LVT, LVT to SLVT), on cells whose hold slack at
    # this corner exceeds 40 ps. repair_timing's own swap crashes on a routed
    # database (signal 11 in GRouteDbCbk::instItermsDirty), so the paths are
    # walked as for hold below.
    set swapped 0
    for {set round 0} {$round < 12 && [slack_ps max] < $margin} {incr round} {
        set ends [ends_under max $margin]
        puts "eco slow round $round: [llength $ends] endpoints under the margin"
        set chosen {}
        foreach pin $ends {
            for {set depth 0} {$depth < 16} {incr depth} {
                set driver [get_pins -quiet -of_objects [net_of $pin] -filter "direction==output"]
                if {$driver eq ""} {
                    break
                }
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
                if {[regexp {^(ICG|fakeram)} $master] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    break
                }
                set hold [get_property $driver slack_min]
                set faster [dict create R L L SL]
                if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt] && $hold ne "" && $hold > 40.0
                    && [get_lib_cells -quiet */${stem}[dict get $faster $vt]] ne ""
                    && ![dict exists $chosen [get_full_name $cell]]} {
                    dict set chosen [get_full_name $cell] [list $cell $master ${stem}[dict get $faster $vt]]
                    break
                }
                if {[regexp {^(SDF|DFF)} $master]} {
                    break
                }
                set next ""
                foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                    set slack [get_property $input slack_max]
                    if {$slack ne "" && ($next eq "" || $slack < $least)} {
                        set next $input
                        set least $slack
                    }
                }
                if {$next eq ""} {
                    break
                }
                set pin $next
            }
        }
        if {![dict size $chosen]} {
            break
        }
        dict for {name swap} $chosen {
            lassign $swap cell master faster_cell
            remember $cell
            replace_cell $cell $faster_cell
            puts "eco swap: $name $master -> $faster_cell"
            incr swapped
        }
    }
    puts "eco slow: $swapped cells swapped"

    # Slew misses at this corner: the driver of each pin over its limit is
    # swapped to a faster threshold voltage (stronger at the same footprint),
    # if its hold slack exceeds 40 ps. Run 06 left one such pin, place12176/A
    # at 344.5 ps against 320, behind a BUFx3 LVT driving 173 um of wire.
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators -digits 1
    }
    set slew_swaps 0
    set slew_pins 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        incr slew_pins
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            puts "ECO FAIL slew: cannot find pin $name of the line: $line"
            exit 1
        }
        set driver [get_pins -quiet -of_objects [net_of $pin] -filter "direction==output"]
        if {$driver eq ""} {
            puts "eco slew: $name has no driving pin; left"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set hold [get_property $driver slack_min]
        set faster [dict create R L L SL]
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt] && $hold ne "" && $hold > 40.0
            && [get_lib_cells -quiet */${stem}[dict get $faster $vt]] ne ""} {
            remember $cell
            replace_cell $cell ${stem}[dict get $faster $vt]
            puts "eco swap: [get_full_name $cell] $master -> ${stem}[dict get $faster $vt] (slew at $name)"
            incr slew_swaps
        } else {
            puts "eco slew: $name driven by $master (hold slack $hold ps) cannot be swapped; left"
        }
    }
    puts "eco slow: $slew_pins pins over their slew limit, $slew_swaps drivers swapped"
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators -digits 1
    }
    puts $text
    report_state "after"
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
} elseif {$corner eq "typical"} {
    # Leaves of gated branches routed with detours on M2 and M3 left 7 clock
    # pins up to 64.4 ps at TT in run 08. An SLVT BUFx12 gives about 9% less
    # output transition than the LVT one at those loads, on the same wires.
    proc clock_pins_over {margin} {
        set over {}
        foreach pin [all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $margin} {
                dict set over [get_full_name $pin] $slew
            }
        }
        return $over
    }

    proc report_clock_slew {label margin} {
        set over [clock_pins_over $margin]
        set worst 0.0
        dict for {name slew} $over {
            set worst [expr {max($worst, $slew)}]
        }
        puts [format "eco typical %s: %d clock pins over %.1f ps, worst %.1f ps" \
                  $label [dict size $over] $margin $worst]
        return $over
    }

    set over [report_clock_slew "before" $margin]
    set faster [dict create R L L SL]
    set swapped 0
    dict for {name slew} $over {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
        if {$driver eq ""} {
            puts "eco clock slew: $name has no driving pin; left"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[dict exists $::initial_master [get_full_name $cell]]} {
            continue
        }
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]
            && [get_lib_cells -quiet */${stem}[dict get $faster $vt]] ne ""} {
            remember $cell
            replace_cell $cell ${stem}[dict get $faster $vt]
            puts "eco swap: [get_full_name $cell] $master -> ${stem}[dict get $faster $vt] (clock slew at $name, [format %.1f $slew] ps)"
            incr swapped
        } else {
            puts "eco clock slew: $name driven by $master cannot be swapped; left"
        }
    }
    puts "eco typical: $swapped clock drivers swapped"
    report_clock_slew "after" $margin
    report_state "after"
} else {
    # Hold misses are mended by swapping cells on the short path to a slower
    # threshold voltage (SLVT or LVT to RVT), on cells whose setup slack at
    # this corner exceeds 700 ps, so that the slow corner keeps its setup.
    set swapped 0
    for {set round 0} {$round < 5 && [slack_ps min] < $margin} {incr round} {
        set ends [ends_under min $margin]
        puts "eco fast round $round: [llength $ends] endpoints under the margin"
        if {![llength $ends]} {
            break
        }
        # Candidates are chosen on one timing state, then swapped together.
        # Each endpoint's path is walked back from its pin, through the input
        # with the least hold slack, to the first cell that may be swapped.
        set chosen {}
        foreach pin $ends {
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver [get_pins -quiet -of_objects [net_of $pin] -filter "direction==output"]
                if {$driver eq ""} {
                    break
                }
                set cell [get_cells -of_objects $driver]
                set master [get_property $cell ref_name]
                set net [sta::sta_to_db_net [get_nets -of_objects $driver]]
                if {[regexp {^(ICG|fakeram)} $master] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
                    break
                }
                set setup [get_property $driver slack_max]
                if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem] && $setup ne "" && $setup > 700.0
                    && [get_lib_cells -quiet */${stem}R] ne ""} {
                    dict set chosen [get_full_name $cell] [list $cell $master ${stem}R]
                    break
                }
                if {[regexp {^(SDF|DFF)} $master]} {
                    break
                }
                set next ""
                foreach input [get_pins -of_objects $cell -filter "direction==input"] {
                    set slack [get_property $input slack_min]
                    if {$slack ne "" && ($next eq "" || $slack < $least)} {
                        set next $input
                        set least $slack
                    }
                }
                if {$next eq ""} {
                    break
                }
                set pin $next
            }
        }
        if {![dict size $chosen]} {
            break
        }
        dict for {name swap} $chosen {
            lassign $swap cell master slower
            remember $cell
            replace_cell $cell $slower
            puts "eco swap: $name $master -> $slower"
            incr swapped
        }
    }
    puts "eco fast: $swapped cells swapped"

    # Useful skew for the hold misses left: the launch register's clock leaf
    # buffer gets its next slower threshold voltage, so that the short path
    # starts later. Run 13b of ldec_narrow left -2.4 ps at FF on
    # g_stream[2].g_copy[0]'s addr_in[6], from u_table_write.g_pair[1].row[6]
    # through RVT hold buffers that cannot be slowed; its leaf buffer in RVT
    # starts it 2.7 ps later at FF and costs the leaf's launches 9.3 ps at SS.
    # A swap is kept if the endpoint gains, the worst hold slack does not
    # fall, the leaf's registers keep the margin of hold on their data inputs
    # (or lose none), and each of them keeps 400 ps of setup at FF as a launch
    # point: on that addr_in[6] the slow corner's data path was 1.48 times the
    # fast one's, so 400 ps at FF stands for about 80 ps at SS, against a shift
    # of about 10 ps there. Leaves with a port register or a clock gate are
    # left, as for setup.
    # The paths' pins are taken by name before any swap, since a replacement
    # frees the paths that find_timing_paths returned (a crash otherwise).
    set skewed 0
    set tried {}
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1] {
        lappend misses [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    }
    foreach miss $misses {
        lassign $miss name start_name
        set end [get_pins -quiet $name]
        if {$end eq ""} {
            set end [get_ports -quiet $name]
        }
        set start [get_pins -quiet $start_name]
        if {$end eq ""} {
            puts "ECO FAIL hold skew: cannot find the endpoint $name"
            exit 1
        }
        if {$start eq "" || [catch {get_cells -of_objects $start} cell] || $cell eq ""
            || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            puts "eco hold skew: $name starts at $start_name, not a register; left"
            continue
        }
        set clock_pin ""
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            puts "ECO FAIL hold skew: [get_full_name $cell] has no CLK pin"
            exit 1
        }
        set clock_net [get_nets -of_objects $clock_pin]
        set buffer [get_cells -of_objects [get_pins -quiet -of_objects $clock_net -filter "direction==output"]]
        set master [get_property $buffer ref_name]
        if {[dict exists $tried [get_full_name $buffer]]} {
            continue
        }
        dict set tried [get_full_name $buffer] 1
        set slower [dict create SL L L R]
        if {![regexp {^(BUF\w+_ASAP7_75t_)(SL|L)$} $master -> stem vt]
            || [get_lib_cells -quiet */${stem}[dict get $slower $vt]] eq ""} {
            puts "eco hold skew: $name launched on [get_full_name $buffer] ($master), which has no slower twin; left"
            continue
        }
        set target ${stem}[dict get $slower $vt]
        set end_before [get_property $end slack_min]
        set worst_before [slack_ps min]
        lassign [leaf_state $clock_net] launch_before hold_before clean
        if {!$clean} {
            puts "eco hold skew: $name launched on [get_full_name $buffer], whose leaf holds a port register or a clock gate; left"
            continue
        }
        remember $buffer
        replace_cell $buffer $target
        set end_after [get_property $end slack_min]
        set worst_after [slack_ps min]
        lassign [leaf_state $clock_net] launch_after hold_after clean
        set line [format "%s %s -> %s: %s %.1f -> %.1f ps, worst %.1f -> %.1f ps, leaf launch setup %.1f -> %.1f ps, leaf hold %.1f -> %.1f ps" \
                      [get_full_name $buffer] $master $target $name $end_before $end_after $worst_before $worst_after \
                      $launch_before $launch_after $hold_before $hold_after]
        if {$end_after > $end_before && $worst_after >= $worst_before && $launch_after >= 400.0
            && ($hold_after >= $margin || $hold_after >= $hold_before)} {
            puts "eco hold skew swap: $line"
            incr skewed
        } else {
            replace_cell $buffer $master
            slack_ps min
            puts "eco hold skew: refused $line"
        }
    }
    puts "eco hold skew: $skewed clock leaf buffers swapped"
    report_state "after"
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}

# The swaps name each cell as the database does (brackets escaped), since
# eco_apply.py looks them up there.
set swaps [file rootname [dict get $options -out]].swaps
set handle [open $swaps w]
set count 0
dict for {name master} $::initial_master {
    set now [get_property [get_cells $name] ref_name]
    if {$now ne $master} {
        puts $handle "[[sta::sta_to_db_inst [get_cells $name]] getName] $master $now"
        incr count
    }
}
close $handle
puts "eco $corner: $count cells to swap, written to $swaps"
