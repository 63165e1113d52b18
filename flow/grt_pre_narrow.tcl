# ============================================================================
# grt_pre_narrow.tcl : ldec_narrow's global route, with its clock drivers
#                      near a rail feed
# ============================================================================

# Sourced as PRE_GLOBAL_ROUTE_TCL for ldec_narrow only (Makefile): ldec's
# settings first (flow/grt_pre.tcl), then the moves below.

source [file join [file dirname [info script]] grt_pre.tcl]

# The M1 and M2 rails take their current from the M5 straps that cross them,
# 5.4 um apart, so that in the open field no cell lies more than 2.7 um from
# a feed. In the channels of the SRAM field a row ends at a macro's halo, up
# to 5.4 um from the channel's last strap, and that stub is fed from one end
# only. Run 19's sign-off found VSS 21.3 mV (3.05% of 0.7 V) at the west end
# of the row at y = 41.04 um in the channel east of the first macro pair:
# clkbuf_5_31_0_clk_regs, max_length18047 and two more clock buffers (about
# 50 uW) stood on the 5.4 um stub west of the strap at x = 267.2 um, and the
# rail rose from 15.3 mV at the strap to 21.3 mV at the stub's end. Clock
# drivers switch every cycle, so each cell that drives a clock net and stands
# further than 3.5 um from the nearest VSS or VDD strap that crosses its row
# (on such a stub: no cell of the open field is more than 2.7 um from one)
# is moved to 2.0 um from it, toward it, and legalised, before the global
# route, so that the route, its repairs and flow/grt_post.tcl see the clock
# as it stays. The SRAMs' clock chains (clock_balance_buffer_*,
# sram_clock_buffer_*) stay where the tree step put them, since their delays
# align the SRAM clocks with the registers'.
#
# Run 20 tried two wider rules. Moving every clock driver further than
# 2.7 um (270 cells, the chains among them) after the global route, in
# flow/grt_post.tcl, took hold from +14.5 to -46.9 ps through the
# incremental reroute of the moved nets. The same rule before the global
# route left the global route clean, but the step's hold repair then stuck
# at -15.9 ps on SRAM address pins for 42 minutes (run 19: 22 minutes to
# +15.0 ps), and the incremental routes of flow/grt_post.tcl ended with
# congestion (GRT-0116).
# The straps of the SRAMs' own grid (over each macro and its halo) feed the
# macro's pins, not the rails, and are left out.
proc grt_pre_strap_xs {net_name layer_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round(2.0 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            if {[$box getDY] <= [$box getDX]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set over 0
            foreach macro $macros {
                lassign $macro mx0 my0 mx1 my1
                if {$x > $mx0 && $x < $mx1 && [$box yMin] < $my1 && [$box yMax] > $my0} {
                    set over 1
                    break
                }
            }
            if {!$over} {
                lappend straps [list $x [$box yMin] [$box yMax]]
            }
        }
    }
    return $straps
}
proc grt_pre_nearest_strap {straps cx ylo yhi} {
    set best ""
    foreach strap $straps {
        lassign $strap sx sylo syhi
        if {$sylo >= $yhi || $syhi <= $ylo} {
            continue
        }
        if {$best eq "" || abs($sx - $cx) < abs($best - $cx)} {
            set best $sx
        }
    }
    return $best
}
proc grt_pre_rail_feed {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set far   [expr {round(3.5 * $dbu)}]
    set near  [expr {round(2.0 * $dbu)}]
    set vss [grt_pre_strap_xs VSS M5]
    set vdd [grt_pre_strap_xs VDD M5]
    if {![llength $vss] || ![llength $vdd]} {
        error "no M5 straps found on VSS or VDD"
    }
    set moves {}
    foreach inst [$block getInsts] {
        set drives_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set drives_clock 1
            }
        }
        if {!$drives_clock || [[$inst getMaster] isBlock] ||
            [regexp {^(clock_balance_buffer|sram_clock_buffer)} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set worst 0
        set toward ""
        foreach straps [list $vss $vdd] {
            set sx [grt_pre_nearest_strap $straps $cx [$box yMin] [$box yMax]]
            if {$sx eq ""} {
                puts "grt_pre: [$inst getName] has no M5 strap across its row, left where it is"
                set worst 0
                break
            }
            if {abs($sx - $cx) > $worst} {
                set worst [expr {abs($sx - $cx)}]
                set toward $sx
            }
        }
        if {$worst > $far} {
            set shift [expr {$toward > $cx ? $worst - $near : $near - $worst}]
            lappend moves [list $inst $shift $worst]
        }
    }
    puts "grt_pre: [llength $moves] clock drivers further than 3.5 um from a rail feed"
    if {![llength $moves]} {
        return 0
    }
    foreach move $moves {
        lassign $move inst shift worst
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        puts [format "grt_pre: %s %.2f um from a feed, moved %+.2f um" [$inst getName] \
                  [expr {$worst / double($dbu)}] [expr {$shift / double($dbu)}]]
    }
    detailed_placement
    # What the legaliser left
    set left 0
    foreach move $moves {
        set inst [lindex $move 0]
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach straps [list $vss $vdd] {
            set sx [grt_pre_nearest_strap $straps $cx [$box yMin] [$box yMax]]
            if {$sx ne "" && abs($sx - $cx) > $far} {
                incr left
                puts [format "grt_pre: %s still %.2f um from a feed" [$inst getName] [expr {abs($sx - $cx) / double($dbu)}]]
                break
            }
        }
    }
    puts "grt_pre: [llength $moves] clock drivers moved, $left still further than 3.5 um"
    return [llength $moves]
}
grt_pre_rail_feed
