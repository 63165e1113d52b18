# ============================================================================
# check_floorplan.tcl : floorplan, pin, scan and layer targets of a layout
# ============================================================================
#
# openroad takes no script arguments, so they come in the environment:
#   CHECK_ARGS="-level ldec -floorplan F.odb -placed P.odb [-reference R.odb]
#               [-north FILE] [-south FILE] [-west FILE]" openroad -exit check_floorplan.tcl

# ----------------------------------------------------------------------------
# Arguments and settings
# ----------------------------------------------------------------------------

set options [dict create -reference "" -north flow/pins/north.txt -south flow/pins/south.txt \
                 -west flow/pins/west.txt]
if {![info exists ::env(CHECK_ARGS)]} {
    puts "FAIL arguments: CHECK_ARGS is not set"
    exit 1
}
set arguments $::env(CHECK_ARGS)
while {[llength $arguments]} {
    set arguments [lassign $arguments key value]
    if {$key ni {-level -floorplan -placed -reference -north -south -west} || $value eq ""} {
        puts "FAIL arguments: cannot read '$key $value'"
        exit 1
    }
    dict set options $key $value
}
foreach key {-level -floorplan -placed} {
    if {![dict exists $options $key]} {
        puts "FAIL arguments: $key is missing"
        exit 1
    }
}
set level [dict get $options -level]

set failures 0
proc fail {item message} {
    global failures
    puts "FAIL $item: $message"
    incr failures
}
proc pass {item message} {
    puts "pass $item: $message"
}

# Settings are read from the flow's own files, the same ones that built the layout.
proc read_setting {path pattern} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line $pattern $text -> value]} {
        error "$path has no line matching '$pattern'"
    }
    return [string trim $value]
}

set max_layer    [read_setting flow/config.mk {^export MAX_ROUTING_LAYER\s*=\s*(\S+)}]
set halo         [read_setting flow/config.mk {^export MACRO_ROWS_HALO_X\s*=\s*(\S+)}]
set top_layer    [read_setting signoff/ldec.limits.toml {^top_layer\s*=\s*"(\w+)"}]
set supply_layer [read_setting signoff/ldec.limits.toml {^top_supply_layer\s*=\s*"(\w+)"}]
set target_utilization [dict get {ldec 50.0 ldec_narrow 55.0} $level]

# ----------------------------------------------------------------------------
# Floorplan database: starting utilization
# ----------------------------------------------------------------------------

# The floorplan and the reference are read into databases of their own, beside
# the placed one that the tools see.
proc read_block {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        puts "FAIL arguments: cannot read $path"
        exit 1
    }
    return [[$db getChip] getBlock]
}

set block [read_block [dict get $options -floorplan]]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Cell area over core area, with macros and without taps, as the outline was
# sized. Filler and decap cells of a routed database are left out too.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
            continue
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

set start [utilization $block]
if {abs($start - $target_utilization) > 1.5} {
    fail utilization [format "%.1f%% at the floorplan, target %.0f%% within 1.5" $start $target_utilization]
} else {
    pass utilization [format "%.1f%% at the floorplan, target %.0f%%" $start $target_utilization]
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

read_db [dict get $options -placed]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

puts [format "info utilization: %.1f%% after placement" [utilization $block]]

# ----------------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------------

set before $failures
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    fail macros "[llength $macros] macros, expected 12"
}

set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step

set field_west [$core xMax]
set columns {}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set field_west [expr {min($field_west, [$box xMin])}]
    dict set columns [$box xMin] [list $inst $orient]

    if {$orient ni {R0 MY}} {
        fail macros "$name stands in $orient, not R0 or MY"
    }
    if {[$box yMin] != [$core yMin]} {
        fail macros "$name is not flush with the south core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "$name is not fixed"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($center - $track_origin) % $track_step != 0} {
            fail macros "$name/[[$iterm getMTerm] getName] is off the M4 track grid"
            break
        }
    }
}

# From west to east the field must read MY R0, MY R0, ... with 14 um channels
# between the pin edges and 1.4 um between the backs.
set previous ""
set index 0
foreach x [lsort -integer [dict keys $columns]] {
    lassign [dict get $columns $x] inst orient
    set want [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $want} {
        fail macros "[$inst getName] is $orient in column $index, expected $want"
    }
    if {$previous ne ""} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        set want_gap [expr {$index % 2 ? 14.0 : 1.4}]
        if {abs($gap - $want_gap) > 0.001} {
            fail macros [format "%.3f um between columns %d and %d, expected %.1f" $gap [expr {$index - 1}] $index $want_gap]
        }
    }
    set previous $inst
    incr index
}
if {$previous ne "" && [[$previous getBBox] xMax] != [$core xMax]} {
    fail macros "the field does not end at the east core edge"
}

# Copy 0 of every stream in the four columns nearest the logic
set index 0
foreach x [lsort -integer [dict keys $columns]] {
    set name [[lindex [dict get $columns $x] 0] getName]
    if {![regexp {g_copy\\?\[(\d+)\\?\]} $name -> copy]} {
        fail macros "$name has no copy index"
    } elseif {($index < 4) != ($copy == 0)} {
        fail macros "$name (copy $copy) stands in column $index"
    }
    incr index
}
if {$failures == $before} {
    pass macros "12 macros in R0 and MY, flush south, field from [format %.2f [um $field_west]] um"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]

# Both the rows and, once they are legalized, the cells must keep out of the
# halos. The global placer may still overlap them.
proc in_halo {box} {
    global macros halo_dbu
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
            [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            return 1
        }
    }
    return 0
}

set rows_in_halo 0
set row_height 0
foreach row [$block getRows] {
    set row_height [[$row getSite] getHeight]
    if {[in_halo [$row getBBox]]} {
        incr rows_in_halo
    }
}
if {$rows_in_halo} {
    fail keepouts "$rows_in_halo rows inside a macro halo"
}

set legal 1
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {($y - [$core yMin]) % $row_height != 0} {
        set legal 0
        break
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    if {$legal || [$inst getPlacementStatus] in {FIRM LOCKED}} {
        if {[in_halo [$inst getBBox]]} {
            lappend intruders [$inst getName]
        }
    }
}
if {[llength $intruders]} {
    fail keepouts "[llength $intruders] cells inside a macro halo, such as [lrange $intruders 0 2]"
} elseif {$legal} {
    pass keepouts "no row and no cell within $halo um of a macro"
} else {
    pass keepouts "no row and no fixed cell within $halo um of a macro, the rest are not legalized yet"
}

set mouths 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr mouths
    }
}
if {$mouths != 6} {
    fail keepouts "$mouths soft blockages, expected one over each of the 6 channel mouths"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pin_lists.tcl

set edge_of {}
foreach edge {north south west} {
    set listed {}
    foreach group [read_pin_list [dict get $options -$edge]] {
        lassign $group name from to pins
        foreach pin $pins {
            lappend listed $pin
            dict set edge_of $pin $edge
            dict set span_of $pin [list $from $to]
        }
    }
    dict set lists $edge $listed
}

set found {north {} south {} west {} east {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set edge east
        set along [$box yMin]
    }
    dict lappend found $edge [list $along $name]
    dict set location $name [list [$box xMin] [$box yMin]]

    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[$tech findLayer $max_layer] getRoutingLevel]} {
                fail layers "$name has a pin above $max_layer"
            }
        }
    }
    if {$edge ne "east" && [dict exists $span_of $name]} {
        lassign [dict get $span_of $name] from to
        if {[um $along] < $from - 0.05 || [um $along] > $to + 0.05} {
            fail pins "$name lies at [format %.3f [um $along]] um, outside its group's span"
        }
    }
}

foreach edge {north south west} {
    set order [lmap entry [lsort -integer -index 0 [dict get $found $edge]] {lindex $entry 1}]
    if {$order ne [dict get $lists $edge]} {
        set position 0
        foreach have $order want [dict get $lists $edge] {
            if {$have ne $want} {
                break
            }
            incr position
        }
        fail pins "$edge order differs from [dict get $options -$edge] at position $position ($have, listed $want)"
    } else {
        pass pins "[llength $order] $edge pins in list order"
    }
}
if {[llength [dict get $found east]]} {
    fail pins "[llength [dict get $found east]] pins on the east edge"
}

set over_field {}
foreach entry [dict get $found north] {
    if {[lindex $entry 0] > $field_west - $halo_dbu} {
        lappend over_field [lindex $entry 1]
    }
}
if {[llength $over_field]} {
    fail pins "north pins over the macro field: [lrange $over_field 0 4]"
} else {
    pass pins "no north pin over the macro field"
}

# ----------------------------------------------------------------------------
# Pins against the full-size outline
# ----------------------------------------------------------------------------

if {[dict get $options -reference] ne ""} {
    set reference [read_block [dict get $options -reference]]
    if {[[$reference getDieArea] xMax] != [$die xMax]} {
        fail reference "the die widths differ"
    }
    set moved 0
    foreach bterm [$reference getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        lassign [dict get $location $name] x y
        if {[dict get $edge_of $name] eq "north"} {
            set same [expr {$x == [$box xMin]}]
        } else {
            set same [expr {$x == [$box xMin] && $y == [$box yMin]}]
        }
        if {!$same} {
            fail reference "$name moved from ([um [$box xMin]], [um [$box yMin]]) to ([um $x], [um $y])"
            incr moved
        }
    }
    if {!$moved} {
        pass reference "north pins keep x, south and west pins keep their coordinates"
    }
}

# ----------------------------------------------------------------------------
# Layers and supplies
# ----------------------------------------------------------------------------

if {$max_layer ne $top_layer} {
    fail layers "MAX_ROUTING_LAYER is $max_layer, the limit is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set shape_level [[$shape getTechLayer] getRoutingLevel]
            if {!$supply && $shape_level > $top_level} {
                fail layers "[$net getName] has a special wire above $top_layer"
            }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail supplies "no $name block pin"
        continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    if {[dict keys $layers] ne [list $supply_layer]} {
        fail supplies "$name pins are on [dict keys $layers], not $supply_layer alone"
    }
}

set before $failures
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    fail supplies "[llength $floating] supply pins off their net, such as [lrange $floating 0 2]"
}
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
        fail supplies "check_power_grid -net $name: $message"
    }
}
if {$failures == $before} {
    pass supplies "every supply pin is on its net, and both grids are in one piece"
}

# ----------------------------------------------------------------------------
# Scan and threshold voltage
# ----------------------------------------------------------------------------

# The net that a chain of buffers from the flow's repair starts from
proc source_net {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_sources [dict create $scan_enable $scan_enable]
set off_enable {}
set cells 0
set slvt 0
set plain {}
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[regexp {^SDFH} $master]} {
        lappend scan_flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            lappend off_enable [$inst getName]
        } else {
            if {![dict exists $enable_sources $enable]} {
                dict set enable_sources $enable [source_net $enable]
            }
            if {[dict get $enable_sources $enable] ne $scan_enable} {
                lappend off_enable [$inst getName]
            }
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFASRHQN} $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $off_enable]} {
    fail scan "[llength $off_enable] scan flops with SE off scan_en, such as [lrange $off_enable 0 2]"
}
if {[llength $plain]} {
    fail scan "[llength $plain] flops or latches without scan, such as [lrange $plain 0 2]"
} else {
    pass scan "[llength $scan_flops] scan flops, every flop but the reset synchronizers"
}

# Chains exist once any SI is driven. Each must then run from scan_in[c] to
# scan_out[c], and all 16 together must hold every scan flop. Between two
# flops of a chain the trace passes up to 32 buffers: ldec_narrow's hold
# repair (run 10) put more than 8 between some, and the 8 allowed before cut
# nine chains short although every SI was connected.
proc next_in_chain {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# The port a net reaches through buffers alone
proc port_through_buffers {net name depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            if {[port_through_buffers [[$inst findITerm Y] getNet] $name [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

if {$stitched == 0} {
    puts "info scan: chains are not stitched yet"
} else {
    set chained 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        while {[set flop [next_in_chain $net 32]] ne ""} {
            incr length
            set net [[$flop findITerm QN] getNet]
            if {$length > [llength $scan_flops]} {
                break
            }
        }
        if {![port_through_buffers $net "scan_out\[$chain\]" 32]} {
            fail scan "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
        }
        incr chained $length
    }
    if {$chained != [llength $scan_flops]} {
        fail scan "the 16 chains hold $chained of [llength $scan_flops] scan flops"
    } else {
        pass scan "16 chains hold all $chained scan flops"
    }
}

set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$share > 25.0} {
    fail vt [format "%.1f%% of %d cells are SLVT, limit 25%%" $share $cells]
} else {
    pass vt [format "%.1f%% of %d cells are SLVT" $share $cells]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan $level: $failures failures"
    exit 1
}
puts "check_floorplan $level: all targets met"
exit 0
