# ============================================================================
# padding.tcl : placement padding of the masters whose pin access fails
# ============================================================================

# Run 06's second detailed-route pass left 3,214 violations; placed over the
# cells of the global-routed database they touched the clock gates 11.2
# times, the BUFx12 clock buffers 2.2 times and the scan flops 1.7 times as
# often as those masters' share of the cells, while the hold and other
# buffers stood nearly free of them (runs/06_routing_pass.rst). So the clock
# gates and the clock buffers keep one free site on each side and the scan
# flops one on their right, in every stage that legalizes (detailed
# placement, the tree, global route's repair). The padding lives in the
# placer's session only, so each of those stages sources this file.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(ICGx\d+|BUFx12)_ASAP7} $name]} {
            dict set padded $name {1 1}
        } elseif {[regexp {^SDFHx\d+_ASAP7} $name]} {
            dict set padded $name {0 1}
        }
    }
}
if {![dict size $padded]} {
    error "padding.tcl: no clock gate, clock buffer or scan flop master found"
}
dict for {name sides} $padded {
    lassign $sides left right
    set_placement_padding -masters $name -left $left -right $right
}
puts "padding: [dict size $padded] masters padded"
