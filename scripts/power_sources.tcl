# ============================================================================
# power_sources.tcl : IR feed points from the chip's bump grid
# ============================================================================
#
# POWER_ARGS="-floorplan F.odb -config signoff/NAME.toml" openroad -exit power_sources.tcl
#
# The chip's bumps stand 50 um apart in each rail, with VDD and VSS in alternate
# rows 25 um apart, counted from the die origin. Each bump is a 16 um pad, and
# every M9 strap of its net under the pad becomes one feed point. The points
# replace the [power] block of the configuration.

set bump_pitch 50.0
set row_pitch  25.0
set pad_width  16.0

foreach {key value} $::env(POWER_ARGS) {
    dict set options $key $value
}
foreach key {-floorplan -config} {
    if {![dict exists $options $key]} {
        error "POWER_ARGS has no $key"
    }
}

read_db [dict get $options -floorplan]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------

set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} {
                continue
            }
            dict lappend straps $name [list \
                [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
                [expr {double([$shape yMin]) / $dbu}] \
                [expr {double([$shape yMax]) / $dbu}]]
        }
    }
    if {![llength [dict get $straps $name]]} {
        error "$name has no M9 straps"
    }
}

# ----------------------------------------------------------------------------
# Bumps and feed points
# ----------------------------------------------------------------------------

# A row counts while its pads overlap the die, so that a pad whose centre
# lies past the north edge still feeds the straps under its southern part
# (ldec_narrow's VSS row at y = 100 um, whose pads cover the top 6.8 um of the
# 98.82 um die). Each strap under a pad is fed at the pad's centre, or at
# the strap's end nearest to it where the strap ends under the pad.
set points {VDD {} VSS {}}
set row 0
for {set y $row_pitch} {$y - $pad_width / 2 < $die_height} {set y [expr {$y + $row_pitch}]} {
    set name [expr {$row % 2 ? "VSS" : "VDD"}]
    for {set x [expr {$bump_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        foreach strap [dict get $straps $name] {
            lassign $strap center bottom top
            set feed [expr {max($bottom, min($y, $top))}]
            if {abs($center - $x) <= $pad_width / 2 && abs($feed - $y) <= $pad_width / 2} {
                dict lappend points $name [format {["M9", %.3f, %.3f]} $center $feed]
            }
        }
    }
    incr row
}

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

set path [dict get $options -config]
set file [open $path]
set text [read $file]
close $file

# The points run from the first sources line of the [power] block to the
# end marker; the block's other keys stay as they are.
set begin "sources.VDD = \["
set end   "# End of feed points\n"
set block_text ""
foreach name {VDD VSS} {
    if {![llength [dict get $points $name]]} {
        error "no bump of $name lands on an M9 strap"
    }
    append block_text "sources.$name = \[\n    [join [dict get $points $name] ",\n    "],\n\]\n"
}
append block_text $end

set first [string first $begin $text]
set last  [string first $end $text]
if {$first < 0 || $last < $first} {
    error "$path has no feed point block to replace"
}
set text [string replace $text $first [expr {$last + [string length $end] - 1}] $block_text]
set file [open $path w]
puts -nonewline $file $text
close $file

puts "power_sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $path"
