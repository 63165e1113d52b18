# ============================================================================
# clock_report.tcl : insertion delay, skew and port skew of a built tree
# ============================================================================
#
# openroad takes no script arguments, so they come in the environment:
#   CLOCK_ARGS="-db 4_cts.odb -corner slow|typ|fast [-spef 6_final.spef] [-detail 1]"
#
# With -detail 1 it also lists, by clock driver, the port registers more than
# 40 ps from the mean and the register clock pins whose slew passes 60 ps.

foreach {key value} $::env(CLOCK_ARGS) {
    dict set options $key $value
}
foreach key {-db -corner} {
    if {![dict exists $options $key]} {
        puts "FAIL arguments: CLOCK_ARGS has no $key"
        exit 1
    }
}
set corner [dict get $options -corner]
read_db [dict get $options -db]

set library_corner [dict get {slow SS typ TT fast FF} $corner]
set libraries [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_${library_corner}_nldm_2*.lib*]
foreach library [lsearch -all -inline -regexp -not $libraries {SRAM|_250407}] {
    read_liberty $library
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set ::clock_tree_built 1
source constraints/func.sdc
if {[dict exists $options -spef]} {
    read_spef [dict get $options -spef]
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
report_worst_slack -max

# ----------------------------------------------------------------------------
# Latency of each register clock pin
# ----------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge of the
# named clock at a clock pin, in ps
proc latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc summary {name values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-28s %6d sinks  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
              $name $count $low $mean $high [expr {$high - $low}]]
    return $mean
}

foreach clock {clk hclk} {
    set flops {}
    set macros {}
    set behind_gates {}
    set direct {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set value [latency $pin $clock]
        if {$value eq ""} {
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell eq "fakeram_256x128"} {
            lappend macros $value
        } else {
            lappend flops $value
            dict set register_latency [get_full_name [get_cells -of_objects $pin]] $value
            if {[regexp {gated_clk|port_clock} [get_full_name [get_nets -of_objects $pin]]]} {
                lappend behind_gates $value
            } else {
                lappend direct $value
            }
        }
    }
    puts "$corner $clock"
    set mean($clock) [summary "  registers" $flops]
    foreach {name values} [list "  behind clock gates" $behind_gates "  on the clock itself" $direct] {
        if {[llength $values]} {
            summary $name $values
        }
    }
    if {[llength $macros]} {
        summary "  SRAM clock pins" $macros
    }
}

# ----------------------------------------------------------------------------
# Port registers against the mean
# ----------------------------------------------------------------------------

proc port_registers {ports direction} {
    set found {}
    foreach port [get_ports $ports] {
        if {$direction eq "in"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $pins {
            if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
                continue
            }
            dict set found [get_full_name $cell] 1
        }
    }
    return [dict keys $found]
}

foreach {clock inputs outputs} {
    clk  {fe_* lit_ready} {fe_*_ready fe_table_ready fe_end_valid fe_end_stream* fe_end_bit* lit_*}
    hclk {ahb_*}          {ahb_hreadyout ahb_hresp ahb_hrdata*}
} {
    set registers [lsort -unique [concat [port_registers $inputs in] [port_registers $outputs out]]]
    set worst 0.0
    set worst_name none
    set count 0
    set far {}
    foreach name $registers {
        if {![dict exists $register_latency $name]} {
            continue
        }
        set value [dict get $register_latency $name]
        set offset [expr {$value - $mean($clock)}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_name $name
        }
        if {abs($offset) > 40.0} {
            set driver [get_full_name [get_cells -of_objects \
                [get_pins -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction==output"]]]
            dict lappend far $driver $offset
        }
        incr count
    }
    if {[dict exists $options -detail]} {
        dict for {driver offsets} $far {
            set master [get_property [get_cells $driver] ref_name]
            puts [format "  %s port registers beyond 40 ps: %3d on %s (%s), from %+.1f to %+.1f ps" $clock \
                      [llength $offsets] $driver $master [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
    puts [format "%s %s port registers: %d, worst %+.1f ps from the mean (%s)" $corner $clock $count $worst $worst_name]
}

# ----------------------------------------------------------------------------
# Clock-pin slew by driver
# ----------------------------------------------------------------------------

if {[dict exists $options -detail]} {
    set slow_pins {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > 60.0} {
            set driver [get_full_name [get_cells -of_objects \
                [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
            dict lappend slow_pins $driver $slew
        }
    }
    dict for {driver slews} $slow_pins {
        set master [get_property [get_cells $driver] ref_name]
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $driver] -filter "direction==output"]]
        set fanout [llength [get_pins -of_objects $net -filter "direction==input"]]
        puts [format "  clock pins over 60 ps: %3d on %s (%s, fanout %d), worst %.1f ps" \
                  [llength $slews] $driver $master $fanout [tcl::mathfunc::max {*}$slews]]
    }
}

report_clock_latency -clocks {clk hclk}
