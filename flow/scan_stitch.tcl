# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_file $::env(SCAN_CHAIN_FILE)
set clk_chains 15

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port that a clock pin's net is reached from, through buffers,
# inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan flops whose D is reached from a net through at most depth + 1 gates
proc flops_fed_by {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^SDFH} [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$depth > 0 && ![$master isSequential]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_fed_by [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------

set flops {clk {} hclk {}}
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk hclk}} {
        error "scan flop [$inst getName] is clocked from '$root', not clk or hclk"
    }
    dict lappend flops $root $inst
    incr count
}
puts "scan_stitch: [llength [dict get $flops clk]] scan flops on clk, [llength [dict get $flops hclk]] on hclk"

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# A synchronizer's first stage may feed its own second stage and nothing else,
# so each first stage is followed in its chain by its second stage.
set second_of {}
set seconds   {}
foreach inst [concat [dict get $flops clk] [dict get $flops hclk]] {
    if {![regexp {sync\.first_stage} [$inst getName]]} {
        continue
    }
    regsub {sync\.first_stage} [$inst getName] {sync.q} second_name
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
        error "no second stage $second_name after [$inst getName]"
    }
    if {$second ni [flops_fed_by [[$inst findITerm QN] getNet] 2]} {
        error "synchronizer stage [$inst getName] does not feed $second_name"
    }
    dict set second_of $inst $second
    dict set seconds $second 1
}
puts "scan_stitch: [dict size $second_of] synchronizer stages kept in pairs"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops behind one clock gate share a subtree of the clock, so each gate's
# flops are kept together in a chain and only the hops between groups see the
# skew between branches. Each group and each flop on the clock itself is a unit
# at its centre.
proc units_of {insts seconds} {
    set groups {}
    foreach inst $insts {
        if {[dict exists $seconds $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [regexp {^ICG} [[$driver getMaster] getName]]} {
            dict lappend groups [$net getName] $inst
        } else {
            dict lappend groups $inst $inst
        }
    }
    set units {}
    dict for {key members} $groups {
        set located {}
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [center $inst] x y
            lappend located [list $inst $x $y]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set ordered [lmap entry [lsort -integer -index 1 $located] {lindex $entry 0}]
        lappend units [list $ordered [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
    return $units
}

# The chains of one clock split its units into bands of equal flop count from
# south to north. Each chain runs east through the southern half of its band
# and back west through the northern half, so both of its ends lie near the
# west pins.
proc band_order {insts bands seconds second_of} {
    set units [lsort -real -index 2 [units_of $insts $seconds]]
    set total 0
    foreach unit $units {
        incr total [lindex $unit 3]
    }
    set chains {}
    set taken 0
    set band_units {}
    foreach unit $units {
        lappend band_units $unit
        incr taken [lindex $unit 3]
        if {$taken * $bands >= ([llength $chains] + 1) * $total || $unit eq [lindex $units end]} {
            set count 0
            foreach member $band_units {
                incr count [lindex $member 3]
            }
            set south {}
            set north {}
            set seen 0
            foreach member $band_units {
                if {2 * $seen < $count} {
                    lappend south $member
                } else {
                    lappend north $member
                }
                incr seen [lindex $member 3]
            }
            set chain {}
            foreach member [concat [lsort -real -index 1 $south] [lsort -real -decreasing -index 1 $north]] {
                foreach inst [lindex $member 0] {
                    lappend chain $inst
                    if {[dict exists $second_of $inst]} {
                        lappend chain [dict get $second_of $inst]
                    }
                }
            }
            lappend chains $chain
            set band_units {}
        }
    }
    if {[llength $chains] != $bands} {
        error "[llength $chains] bands of flops, expected $bands"
    }
    return $chains
}

# ldec_narrow lays out the netlist of ldec and replays its chain order, so
# that the two revisions keep the same logic.
if {$::env(SCAN_CHAIN_MODE) eq "replay"} {
    if {![file exists $chain_file]} {
        error "no chain order at $chain_file to replay"
    }
    set chains {}
    set file [open $chain_file]
    while {[gets $file line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^chain (\d+) (\w+)$} $line -> index root]} {
            if {$index != [llength $chains]} {
                error "$chain_file: chain $index out of order"
            }
            lappend chains {}
            continue
        }
        set inst [$block findInst $line]
        if {$inst eq "NULL"} {
            error "$chain_file: no instance $line"
        }
        lset chains end [concat [lindex $chains end] [list $inst]]
    }
    close $file
} else {
    set chains [concat [band_order [dict get $flops clk] $clk_chains $seconds $second_of] \
                    [band_order [dict get $flops hclk] 1 $seconds $second_of]]
}

set chained 0
foreach chain $chains {
    incr chained [llength $chain]
}
if {[llength $chains] != 16 || $chained != $count} {
    error "[llength $chains] chains hold $chained of $count scan flops"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

for {set c 0} {$c < 16} {incr c} {

    # A buffer at the pin drives the chain's first flop, as at every other
    # input. Left out, repair added hold buffers at some scan inputs and left
    # scan_in[1] driving a flop's SI straight from the port.
    set port [$block findBTerm "scan_in\[$c\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$c"]
    [$buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block "scan_in_$c"]
    [$buffer findITerm Y] connect $net
    set pin [$port getBBox]
    $buffer setLocation [expr {max([$pin xMin], [[$block getCoreArea] xMin])}] [$pin yMin]
    $buffer setPlacementStatus PLACED

    set index 0
    foreach inst [lindex $chains $c] {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_${c}_$index"]
            $qn connect $net
        }
        incr index
    }

    # The RTL ties each scan output low. The tie cell goes, and a buffer at
    # the pin drives it from the chain's last flop.
    set port [$block findBTerm "scan_out\[$c\]"]
    set out  [$port getNet]
    set tie  [driver_of $out]
    if {$tie ne ""} {
        set tie_inst [$tie getInst]
        if {![regexp {^TIE} [[$tie_inst getMaster] getName]]} {
            error "scan_out\[$c\] is driven by [$tie_inst getName], not a tie cell"
        }
        odb::dbInst_destroy $tie_inst
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$c"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set pin [$port getBBox]
    $buffer setLocation [expr {max([$pin xMin], [[$block getCoreArea] xMin])}] [$pin yMin]
    $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Chain order file
# ----------------------------------------------------------------------------

if {$::env(SCAN_CHAIN_MODE) ne "replay"} {
    file mkdir [file dirname $chain_file]
    set file [open $chain_file w]
    puts $file "# [file tail $chain_file] : scan chain order of [$block getName], written by scan_stitch.tcl"
    for {set c 0} {$c < 16} {incr c} {
        puts $file "chain $c [expr {$c < $clk_chains ? "clk" : "hclk"}]"
        foreach inst [lindex $chains $c] {
            puts $file [$inst getName]
        }
    }
    close $file
}

set lengths [lmap chain $chains {llength $chain}]
puts "scan_stitch: 16 chains of $lengths flops, order in $chain_file"

global_connect

# ----------------------------------------------------------------------------
# Partial blockages serve global placement alone
# ----------------------------------------------------------------------------

# The detailed placer takes a blockage that is not soft as full (macros.tcl
# sets partial ones over some channels of ldec_narrow), so they go now.
set partial {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0.0 && [$blockage getInstance] eq "NULL"} {
        lappend partial $blockage
    }
}
foreach blockage $partial {
    odb::dbBlockage_destroy $blockage
}
puts "scan_stitch: [llength $partial] partial placement blockages removed after global placement"
