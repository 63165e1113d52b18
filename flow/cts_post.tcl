# ============================================================================
# cts_post.tcl : SRAM clocks, constraints on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer of its own beside the pin, driven from the
# input of the nearest leaf buffer that clk reaches through clock buffers
# alone. The macro is then one buffer below the same branch as that leaf's
# registers. Some banks have no ungated register within 100 um, and joining
# them to a leaf net directly would clock them over 300 ps late through the
# long leaf wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ungated_leaf {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Leaf buffers of the tree that drive ungated scan flops
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && [ungated_leaf $net]} {
        dict set leaves $net $driver
    } else {
        dict set leaves $net ""
    }
}

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach pin $::sram_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {net leaf} $leaves {
        if {$leaf eq ""} {
            continue
        }
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }

    # The buffer stands in the channel, just clear of the macro's halo.
    set macro [[$pin getInst] getBBox]
    if {$x - [$macro xMin] < [$macro xMax] - $x} {
        set bx [expr {[$macro xMin] - round(3.0 * $dbu)}]
    } else {
        set bx [expr {[$macro xMax] + round(2.5 * $dbu)}]
    }
    set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_post: %s/clk from a buffer beside %s, %.1f um away" \
              [[$pin getInst] getName] [$nearest getName] [expr {$best / double($dbu)}]]
    incr index
}
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, which exists only now.
# ORFS has dropped SDC_FILE by this stage, so the path comes as LEVEL_SDC.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Long leaf nets
# ----------------------------------------------------------------------------

# Leaves of gated branches whose registers are spread wide (context map rows,
# table write pairs) reached 90 ps of clock slew at TT after the tree and over
# 110 ps once routed. Such a leaf drives two buffers instead, each beside its
# half of the sinks, split along the longer side of their bounding box, and
# the halves are judged again.
#
# Run 07 split the leaves whose estimate passed 55 ps at SS, and 19 clock pins
# on four leaves still passed 60 ps at TT once routed. On its final database,
# the extracted slew at TT of a leaf was up to 2.4 times the estimate at SS
# that decided the split (126.7 ps against 52.7 on the split leaf whose far
# sink stood 44 um west of its buffer; its 88.8 um span was routed with
# 141 um of wire, 85 of it on M5 and M6), so the estimate alone cannot hold
# the limit. Over its 1,876 register leaves, every leaf over 60 ps and all but
# one over 50 ps (55.8 ps) had an estimate over 40 ps at SS or a span (half
# perimeter of driver and sinks) over 45 um; 227 leaves meet either. Those
# two bars decide the split now.
#
# With those bars, run 08 still left 7 clock pins over 60 ps at TT once
# routed, the worst at 64.4 ps, 7% over. Both bars stand 10% lower now,
# 36 ps and 40 um.
#
# Run 08 split the leaves after the port registers had been balanced, so the
# split buffers of the table-write pairs landed on port registers' branches
# and moved them again (hold -2.1 ps at FF on such a pair in sign-off). The
# leaves are split first now, and the port registers are balanced on the
# finished tree.
proc leaf_span {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc centroid {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

set leaf_slew_bar 36.0
set leaf_span_bar 40.0
set leaf_buffer [lindex [get_lib_cells */BUFx12_ASAP7_75t_L] 0]
set split 0
for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set leaf_nets {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set net [get_full_name [get_nets -of_objects $pin]]
        set slew [get_property $pin slew_max]
        if {![dict exists $leaf_nets $net] || $slew > [dict get $leaf_nets $net]} {
            dict set leaf_nets $net $slew
        }
    }
    set wide 0
    dict for {net slew} $leaf_nets {
        set all_pins [get_pins -of_objects [get_nets $net]]
        if {$slew <= $leaf_slew_bar && [leaf_span $all_pins] <= $leaf_span_bar} {
            continue
        }
        set sinks {}
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction==input"] {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
            lappend sinks [list $pin $x $y]
        }
        if {[llength $sinks] < 2} {
            continue
        }
        incr wide
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                         ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
        set sorted [lsort -integer -index $index $sinks]
        set half [expr {[llength $sorted] / 2}]
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set pins [lmap sink $group {lindex $sink 0}]
            insert_buffer -buffer_cell $leaf_buffer -net $net -load_pins $pins -location [centroid $pins] \
                -buffer_name leaf_split_buffer_$split -net_name leaf_split_$split
            incr split
        }
    }
    puts [format "cts_post: round %d, %d leaves over %.0f ps at SS or %.0f um span split" \
              $round $wide $leaf_slew_bar $leaf_span_bar]
    if {!$wide} {
        break
    }
    estimate_parasitics -placement
}
puts "cts_post: $split leaf split buffers"
foreach inst [$block getInsts] {
    if {[string match leaf_split_buffer_* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}
detailed_placement
global_connect

# ldec_narrow's macro field. Run 10 moved its branches after the port
# registers had been balanced, which left those registers up to 67 ps after
# the mean at SS on the built tree and 87 ps once routed: the field is now
# balanced first, and the port registers on the finished tree.
set advance_port_gates 0
if {$::env(DESIGN_NICKNAME) eq "ldec_narrow"} {
    source [file join [file dirname [info script]] clock_balance.tcl]
    set advance_port_gates 1
}

# The split buffers have moved the mean, so the port budgets count again.
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers to the mean arrival
# ----------------------------------------------------------------------------

# The tree builder leaves the gated branches of the port registers (literal
# port, word and descriptor queues, packer lanes) up to 75 ps ahead of the
# mean, and routing has added about 35 ps more. Buffers ahead of each such
# clock gate delay its whole branch until its earliest port register is
# within 15 ps of the mean at SS.
proc late_arrival {pin} {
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

proc clock_gate_of {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[regexp {^ICG} $master]} {
            return $cell
        }
        if {![regexp {^BUF} $master]} {
            return ""
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return ""
}

set port_registers {}
foreach port [get_ports {fe_* lit_ready}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
}
foreach port [get_ports {fe_*_ready fe_table_ready fe_end_valid fe_end_stream* fe_end_bit* lit_*}] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
}

# ldec_narrow: a gate whose port registers all stand late is fed from an
# earlier net of the ungated tree instead, one within 60 um whose arrival,
# plus 0.3 ps/um of wire, comes nearest to centring the branch on the mean;
# a tap takes at most two gates a round, since each adds load to it.
# In run 10 the word-buffer gates stood 58 to 67 ps late on the built tree
# and the descriptor-queue gates 45 to 65 ps late once routed; delay buffers
# cannot help them. SRAM clock nets, the delay chains of clock_balance.tcl and
# the nets of the port skew buffers are not used as taps.
proc advance_late_gates {earliest latest mean} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![from_clk_by_buffers $net]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set name [[$driver getInst] getName]
        if {[regexp {^(sram_clock_buffer|clock_balance_buffer|port_skew_buffer)} $name]} {
            continue
        }
        set arrival [late_arrival [sta_pin $driver]]
        if {$arrival eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend taps [list $net $arrival $x $y]
    }
    set advanced {}
    set taken {}
    dict for {gate early} $earliest {
        set late [dict get $latest $gate]
        if {$late <= 30.0 || $early <= -20.0} {
            continue
        }
        set clock_pin [get_pins $gate/CLK]
        set now  [late_arrival $clock_pin]
        set want [expr {$now - ($late + $early) / 2.0}]
        set gate_inst [sta::sta_to_db_inst [get_cells $gate]]
        set current [[$gate_inst findITerm CLK] getNet]
        lassign [$gate_inst getLocation] gx gy
        set best ""
        foreach tap $taps {
            lassign $tap net arrival tx ty
            if {$net eq $current || $arrival >= $now - 10.0 ||
                ([dict exists $taken $net] && [dict get $taken $net] >= 2)} {
                continue
            }
            set distance [expr {(abs($tx - $gx) + abs($ty - $gy)) / double($dbu)}]
            if {$distance > 60.0} {
                continue
            }
            set error [expr {abs($arrival + 0.3 * $distance - $want)}]
            if {$best eq "" || $error + 0.2 * $distance < $best} {
                set best [expr {$error + 0.2 * $distance}]
                set chosen [list $net $arrival $distance]
            }
        }
        if {$best eq ""} {
            puts [format "cts_post: %s %+.1f to %+.1f ps late, no earlier tap within 60 um" $gate $early $late]
            continue
        }
        lassign $chosen net arrival distance
        dict incr taken $net
        [$gate_inst findITerm CLK] disconnect
        [$gate_inst findITerm CLK] connect $net
        puts [format "cts_post: %s %+.1f to %+.1f ps late, from %s (%.1f ps, %.0f um) for %.1f ps" \
                  $gate $early $late [$net getName] $arrival $distance $want]
        lappend advanced $gate
    }
    return $advanced
}

set delay_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set inserted 0
for {set round 0} {$round < 6} {incr round} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "fakeram_256x128"} {
            continue
        }
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $cell] $arrival
        }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

    set earliest {}
    set latest {}
    foreach name [dict keys $port_registers] {
        if {![dict exists $arrivals $name]} {
            continue
        }
        set gate [clock_gate_of [get_pins $name/CLK]]
        if {$gate eq ""} {
            continue
        }
        set gate [get_full_name $gate]
        set offset [expr {[dict get $arrivals $name] - $mean}]
        if {![dict exists $earliest $gate] || $offset < [dict get $earliest $gate]} {
            dict set earliest $gate $offset
        }
        if {![dict exists $latest $gate] || $offset > [dict get $latest $gate]} {
            dict set latest $gate $offset
        }
    }

    set advanced {}
    if {$advance_port_gates} {
        set advanced [advance_late_gates $earliest $latest $mean]
        if {[llength $advanced]} {
            # The reconnections leave the estimate stale (EST-0104 in
            # insert_buffer otherwise).
            estimate_parasitics -placement
        }
    }
    set moved [llength $advanced]
    dict for {gate offset} $earliest {
        if {$offset >= -15.0 || [dict get $latest $gate] > 30.0 || $gate in $advanced} {
            continue
        }
        set clock_pin [get_pins $gate/CLK]
        set net [get_full_name [get_nets -of_objects $clock_pin]]
        set location [[sta::sta_to_db_inst [get_cells $gate]] getLocation]
        insert_buffer -buffer_cell $delay_buffer -net $net -load_pins $clock_pin \
            -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
            -buffer_name port_skew_buffer_$inserted -net_name port_skew_$inserted
        incr inserted
        incr moved
    }
    puts [format "cts_post: round %d, mean %.1f ps, %d gates delayed or advanced" $round $mean $moved]
    if {!$moved} {
        break
    }
    estimate_parasitics -placement
}
puts "cts_post: $inserted port skew buffers"
foreach inst [$block getInsts] {
    if {[string match port_skew_buffer_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        $net setSigType CLOCK
        [[$inst findITerm A] getNet] setSigType CLOCK
    }
}
detailed_placement
global_connect

# The port budgets count from the mean that the buffers have moved.
source $::env(LEVEL_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_connect
