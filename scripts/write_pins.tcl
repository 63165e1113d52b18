# ============================================================================
# write_pins.tcl : pin list of an ldec database
# ============================================================================
#
# openroad takes no script arguments, so they come in the environment:
#   PINS_ARGS="-db 6_final.odb -out ldec_pins.txt" openroad -exit write_pins.tcl

foreach {key value} $::env(PINS_ARGS) {
    dict set options $key $value
}
foreach key {-db -out} {
    if {![dict exists $options $key]} {
        error "PINS_ARGS has no $key"
    }
}
set db_path [dict get $options -db]
if {![file exists $db_path]} {
    error "$db_path does not exist"
}
read_db $db_path
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Shapes by edge
# ----------------------------------------------------------------------------

# A shape belongs to the die edge that it touches. The supply straps on M9 end
# at the core boundary and are listed as core shapes.
set rank {north 0 south 1 west 2 east 3 core 4}
set shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x2 [expr {[$box xMin] + [$box xMax]}]
            set y2 [expr {[$box yMin] + [$box yMax]}]
            if {[$box yMax] == [$die yMax]} {
                set edge  north
                set along $x2
            } elseif {[$box yMin] == [$die yMin]} {
                set edge  south
                set along $x2
            } elseif {[$box xMin] == [$die xMin]} {
                set edge  west
                set along $y2
            } elseif {[$box xMax] == [$die xMax]} {
                set edge  east
                set along $y2
            } else {
                set edge  core
                set along $x2
            }
            lappend shapes [list [dict get $rank $edge] $along [$bterm getName] \
                [string tolower [$bterm getIoType]] $edge \
                [[$box getTechLayer] getName] [um [expr {$x2 / 2.0}]] [um [expr {$y2 / 2.0}]]]
        }
    }
}
set shapes [lsort -dictionary -index 2 $shapes]
set shapes [lsort -integer -index 1 $shapes]
set shapes [lsort -integer -index 0 $shapes]

# ----------------------------------------------------------------------------
# List
# ----------------------------------------------------------------------------

set db_name [file tail [file dirname [file dirname $db_path]]]/[file tail $db_path]
set file [open [dict get $options -out] w]
puts $file "# Pin list of $db_name, written by scripts/write_pins.tcl"
puts $file "# North and south pins run west to east, west and east pins south to north."
puts $file "# Coordinates are shape centres in um from the die origin."
puts $file ""
puts $file [format "die %s %s" [um [$die dx]] [um [$die dy]]]
puts $file ""
puts $file [format "# %-26s %-9s %-6s %-5s %11s %11s" pin direction edge layer x y]
foreach shape $shapes {
    lassign $shape rank along name direction edge layer x y
    puts $file [format "%-28s %-9s %-6s %-5s %11s %11s" $name $direction $edge $layer $x $y]
}
close $file
puts "write_pins: [llength $shapes] pin shapes of $db_name in [dict get $options -out]"
