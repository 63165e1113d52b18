# ============================================================================
# macros.tcl : table SRAM field at the east end of the core
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Banks by stream and copy
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set name [$inst getName]
    if {![regexp {g_stream\\?\[(\d+)\\?\]\.g_copy\\?\[(\d+)\\?\]} $name -> stream copy]} {
        error "macro $name has no stream and copy in its name"
    }
    dict set banks $stream,$copy $inst
}
if {[dict size $banks] != 12} {
    error "expected 12 table banks, found [dict size $banks]"
}

# ----------------------------------------------------------------------------
# Field geometry
# ----------------------------------------------------------------------------

# A pair is two banks whose pin edges face one channel: the west bank is
# mirrored (MY) so that its pins face east. Pairs stand back to back.
set macro_width   16.72
set channel_width 14.0
set back_gap      1.4
set pair_width    [expr {2 * $macro_width + $channel_width}]
set field_width   [expr {6 * $pair_width + 5 * $back_gap}]

set core_east  [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set field_west [expr {$core_east - $field_width}]

# Copy 0 of every stream fills the two pairs nearest the logic, because the
# next-A address of C3 goes to copy 0 alone. Pair 2 + s holds copies 1 and 2
# of stream s.
set pairs {
    {0,0 1,0}
    {2,0 3,0}
    {0,1 0,2}
    {1,1 1,2}
    {2,1 2,2}
    {3,1 3,2}
}

# Synthesis merges the entry selects of copies 1 and 2 across slots: the
# first gate after a copy-1 bank's read data (an AO22 or AO221) also takes
# the read data of copy 1 of another slot, and the four copy-1 banks meet in
# one 16-bit tree (likewise copy 2). The netlist of ldec_narrow gave, of 202
# such gates on copy 1, 45 on slots 0+3, 44 on 1+3, 39 on 0+2, 34 on 1+2,
# 16 on 0+1 and 13 on 2+3; copy 2 is alike. With a slot's copies 1 and 2 in
# one pair, as in ldec, the read data of every pair from 2 to 5 runs to the
# middle of the field (the selects stood at x = 400 to 475 um in run 06), over
# the macros on M6, and global route of ldec_narrow overflowed there. So
# ldec_narrow pairs the banks by copy: slots 0 and 2 then 1 and 3 of copy 1
# in pairs 2 and 3, the same for copy 2 in pairs 4 and 5. 83 of the 202 gates
# then take both inputs from one channel, and the others reach over one pair
# instead of up to three. Copy 1 stands nearer the logic. ldec keeps its
# routed order.
if {[info exists ::env(DESIGN_NICKNAME)] && $::env(DESIGN_NICKNAME) eq "ldec_narrow"} {
    set pairs {
        {0,0 1,0}
        {2,0 3,0}
        {0,1 2,1}
        {1,1 3,1}
        {0,2 2,2}
        {1,2 3,2}
    }
}

set pair 0
foreach banks_of_pair $pairs {
    lassign $banks_of_pair west_bank east_bank
    set pair_west [expr {$field_west + $pair * ($pair_width + $back_gap)}]
    set east_x    [expr {$pair_west + $macro_width + $channel_width}]

    place_macro -macro_name [[dict get $banks $west_bank] getName] \
        -location [list $pair_west $core_south] -orientation MY -exact
    place_macro -macro_name [[dict get $banks $east_bank] getName] \
        -location [list $east_x $core_south] -orientation R0 -exact
    incr pair
}

foreach inst [dict values $banks] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# The channel rows hold the banks' entry-select registers and muxes and the hold
# buffers of the macro inputs, and every wire between them and the logic leaves
# through the north end. A soft blockage over the top of each channel keeps the
# global placer from packing that end full.
set mouth_depth 4.0
set macro_top   [expr {$core_south + 84.0}]

for {set pair 0} {$pair < 6} {incr pair} {
    set channel_west [expr {$field_west + $pair * ($pair_width + $back_gap) + $macro_width}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($channel_west * $dbu)}] \
        [expr {round(($macro_top - $mouth_depth) * $dbu)}] \
        [expr {round(($channel_west + $channel_width) * $dbu)}] \
        [expr {round(($macro_top + 2.0) * $dbu)}]]
    $blockage setSoft
}


# ----------------------------------------------------------------------------
# Channels and strip beyond copy 0 (ldec_narrow)
# ----------------------------------------------------------------------------

# With the banks paired by copy, ldec_narrow's global route still overflowed
# (run 07): global placement had filled the channels and the strip over them
# with context-map rows and other logic of the region west of the field, and
# every wire of theirs to the west crosses the macros on M6, the only free
# horizontal layer there, or the 8.5 um strip. On routed ldec, 692 nets cross
# the first bank: about 400 on M6, which is what global route's M6 capacity
# over a bank allows, and 350 in the 18 um strip, of which the narrowed strip
# keeps room for about 135. The channels need room only for the banks' own
# logic (the merged entry selects, the write registers of the pair, the macro
# inputs' drivers and hold buffers), about a fifth of their area. So partial
# blockages of 20% hold global placement to that over all six channels and the
# whole strip over the field (run 07b left pairs 0 and 1 open, and global
# route then overflowed over pair 0's west bank; run 08 routed globally with
# no overflow). The detailed placer takes any blockage that is not soft as
# full, so scan_stitch.tcl removes them once global placement is done; the
# later stages' buffers may then use the room.
if {[info exists ::env(DESIGN_NICKNAME)] && $::env(DESIGN_NICKNAME) eq "ldec_narrow"} {
    set partial_density 20.0
    set core_north [expr {double([$core yMax]) / $dbu}]
    for {set pair 0} {$pair < 6} {incr pair} {
        set channel_west [expr {$field_west + $pair * ($pair_width + $back_gap) + $macro_width}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($channel_west * $dbu)}] [expr {round($core_south * $dbu)}] \
            [expr {round(($channel_west + $channel_width) * $dbu)}] \
            [expr {round(($macro_top - $mouth_depth) * $dbu)}]]
        $blockage setMaxDensity $partial_density
    }
    set strip_west $field_west
    set blockage [odb::dbBlockage_create $block \
        [expr {round($strip_west * $dbu)}] [expr {round(($macro_top + 2.0) * $dbu)}] \
        [$core xMax] [$core yMax]]
    $blockage setMaxDensity $partial_density
    puts "macros: partial blockages of $partial_density% over channels 0 to 5 and the strip east of $strip_west um"
}
