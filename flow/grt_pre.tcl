# ============================================================================
# grt_pre.tcl : global-route capacity of M2
# ============================================================================

# M2 carried 15,300 of the 33,500 violations after run 05's first detailed-route
# pass while holding 17% of the wire, so global route leaves half of its tracks
# to pin access. The other layers keep the platform's 0.25.
set_global_routing_layer_adjustment M2 0.50

# Clock gates, clock buffers and scan flops keep their padding (padding.tcl).
source [file join [file dirname [info script]] padding.tcl]
