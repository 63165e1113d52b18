# ============================================================================
# drc_cells_dump.tcl : cell boxes and masters for the violation map
# ============================================================================

read_db $::env(DRC_MAP_DB)
set block [ord::get_db_block]
set out [open $::env(DRC_MAP_CSV) w]

set die [$block getDieArea]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax],[$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    puts $out "[$master getType],[$master getName],[$box xMin],[$box yMin],[$box xMax],[$box yMax],[$inst getName]"
}
close $out
