# ============================================================================
# clock_balance.tcl : late macro-field clock branches retapped earlier
# ============================================================================

# In ldec_narrow the field holds few registers over 300 um, and the tree
# reaches its leaves and SRAM clock buffers through hops of 100 to 170 um.
# With the platform's clock wire resistance, which extraction bears out
# better than M5's, those leaves arrive 150 to 420 ps after the mean. Their
# registers and macros launch into paths that miss setup by up to 245 ps
# and capture paths with 90 to 350 ps to spare. Each such branch is driven
# again from an earlier clock net through a chain of buffers, by half the
# difference between its launch and capture slack.

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc latest_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set arrival [expr {[[$paths next] arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    $paths finish
    return $latest
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Registers and macros below a clock net, through buffers and clock gates
proc sinks_below {net depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && $depth < 12} {
            set out_net [[clock_output $inst] getNet]
            if {$out_net ne "NULL"} {
                lappend sinks {*}[sinks_below $out_net [expr {$depth + 1}]]
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc from_clk_by_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_delay_per_um 1.1
set chain_step         [expr {30.0 * $dbu}]
set shift_bar          40.0
set delay_per_buffer   40.0
set buffer_master      [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set made 0
set delay_spacing      [expr {round(4.0 * $dbu)}]
set core_box           [$block getCoreArea]
set core_west          [$core_box xMin]
set core_east          [expr {[$core_box xMax] - round(10.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Leaves across the field's west edge
# ----------------------------------------------------------------------------

# The tree builder put some leaf buffers of the table-write pairs inside the
# field while all their registers stood west of its edge. In run 10 one such
# leaf (clkbuf_4_0__f of the g_pair[1] gated clock, at x = 262 um, with its
# four registers at x = 238 to 240 um and a dummy load beside the buffer)
# was routed over 133 um, 112 um of it on M2 and M3 around the macros, and
# its clock pins reached 138 ps of slew at TT against 60. Such a leaf buffer
# of the tree builder, and the builder's dummy loads on its net, move to
# their registers' centroid when that lies within 40 um.
set field_west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set x [[$inst getBBox] xMin]
        if {$field_west eq "" || $x < $field_west} {
            set field_west $x
        }
    }
}
set moved_leaves 0
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net eq "NULL" || [$out_net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set loads {}
    set leaf 1
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG)} $master]} {
            lappend registers $sink
        } elseif {[string match clkload* [$sink getName]]} {
            lappend loads $sink
        } else {
            set leaf 0
        }
    }
    if {!$leaf || ![llength $registers]} {
        continue
    }
    set bx [lindex [$inst getLocation] 0]
    set inside [expr {$bx >= $field_west}]
    set across 1
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $registers {
        lassign [$sink getLocation] x y
        if {($x >= $field_west) == $inside} {
            set across 0
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {round($sum_x / [llength $registers])}]
    set cy [expr {round($sum_y / [llength $registers])}]
    lassign [$inst getLocation] bx by
    if {!$across || abs($cx - $bx) + abs($cy - $by) > 40 * $dbu} {
        continue
    }
    foreach cell [concat [list $inst] $loads] {
        $cell setLocation $cx $cy
        $cell setPlacementStatus PLACED
    }
    puts [format "clock_balance: leaf %s moved from x = %.1f to its %d registers at (%.1f, %.1f) um" \
              [$inst getName] [expr {$bx / double($dbu)}] [llength $registers] \
              [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr moved_leaves
}
puts "clock_balance: $moved_leaves leaves moved across the field's west edge"
if {$moved_leaves} {
    detailed_placement
    estimate_parasitics -placement
}

# Two rounds, each on the timing that the last one left
for {set round 0} {$round < 2} {incr round} {
    # Field and mean
    set field_west ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
            set x [[$inst getBBox] xMin]
            if {$field_west eq "" || $x < $field_west} {
                set field_west $x
            }
        }
    }
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
            continue
        }
        set arrival [latest_arrival $pin]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Taps: buffered clock nets on the ungated path from clk
    set taps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![from_clk_by_buffers $net]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set arrival [latest_arrival [sta_pin $driver]]
        if {$arrival eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend taps [list $net $arrival $x $y]
    }

    # Branches in the field: buffers on the ungated tree whose output reaches
    # a register, clock gate or macro directly
    set plan {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]] || [lindex [$inst getLocation] 0] < $field_west} {
            continue
        }
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net getSigType] ne "CLOCK" || ![from_clk_by_buffers $in_net]} {
            continue
        }
        set direct 0
        foreach iterm [$out_net getITerms] {
            if {![$iterm isOutputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {!$direct} {
            continue
        }

        set late ""
        set launch 1e9
        set capture 1e9
        foreach sink [sinks_below $out_net 0] {
            set cell [get_cells -quiet [$sink getName]]
            if {$cell eq ""} {
                continue
            }
            foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $launch} {
                    set launch $slack
                }
            }
            foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                if {[get_property $pin lib_pin_name] in {CLK clk}} {
                    set arrival [latest_arrival $pin]
                    if {$arrival ne "" && ($late eq "" || $arrival > $late)} {
                        set late $arrival
                    }
                    continue
                }
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $capture} {
                    set capture $slack
                }
            }
        }
        if {$late eq "" || $launch > 1e8 || $capture > 1e8 || min($launch, $capture) >= 0.0} {
            continue
        }
        set shift [expr {($launch - $capture) / 2.0}]
        if {abs($shift) < $shift_bar} {
            continue
        }

        # A later branch gets delay buffers beside it. An earlier one is fed
        # from a net ahead of its own input, through a chain.
        set now [latest_arrival [get_pins [$inst getName]/A]]
        if {$shift > 0.0} {
            lassign [$inst getLocation] bx by
            lappend plan [list $inst $in_net $bx $by 0.0 [expr {max(1, round($shift / $delay_per_buffer))}]]
            puts [format "clock_balance: %s %+.1f ps late, launch %.1f, capture %.1f; %d delay buffers" \
                      [$inst getName] [expr {$late - $mean}] $launch $capture [expr {max(1, round($shift / $delay_per_buffer))}]]
            continue
        }
        set shift [expr {max($shift, $mean - 50.0 - $late)}]
        set want  [expr {$now + $shift}]
        lassign [$inst getLocation] bx by
        set best ""
        foreach tap $taps {
            lassign $tap net arrival tx ty
            if {$arrival >= $now} {
                continue
            }
            set distance [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}]
            set error [expr {abs($arrival + $chain_delay_per_um * $distance - $want)}]
            if {$best eq "" || $error < $best} {
                set best $error
                set chosen [list $net $tx $ty $distance]
            }
        }
        if {$best eq ""} {
            continue
        }
        lappend plan [list $inst {*}$chosen [expr {int(floor([lindex $chosen 3] * $dbu / $chain_step))}]]
        puts [format "clock_balance: %s %+.1f ps late, launch %.1f, capture %.1f; from %s over %.0f um" \
                  [$inst getName] [expr {$late - $mean}] $launch $capture [[lindex $chosen 0] getName] [lindex $chosen 3]]
    }

    foreach step $plan {
        lassign $step inst net tx ty distance hops
        lassign [$inst getLocation] bx by
        for {set hop 1} {$hop <= $hops} {incr hop} {
            set fraction [expr {double($hop) / ($hops + 1)}]
            set buffer [odb::dbInst_create $block $buffer_master "clock_balance_buffer_$made"]
            set next [odb::dbNet_create $block "clock_balance_$made"]
            $next setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $next
            set x [expr {round($tx + $fraction * ($bx - $tx))}]
            set y [expr {round($ty + $fraction * ($by - $ty))}]
            if {$tx == $bx && $ty == $by} {
                # A delay chain beside its branch: in run 10 up to eight of
                # them were legalised into one spot, where both rails dropped
                # most (VSS 3.009% at clock_balance_buffer_207). They now
                # stand along the row, alternately west and east, 4 um apart.
                set x [expr {round($bx + (($hop % 2) ? -1 : 1) * (($hop + 1) / 2) * $delay_spacing)}]
                set x [expr {max($core_west, min($core_east, $x))}]
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net $next
            incr made
        }
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
    }
    puts "clock_balance: round $round, [llength $plan] branches moved, $made buffers in all"
    detailed_placement
    global_connect
    estimate_parasitics -placement
}

set_wire_rc -clock -layer M5
