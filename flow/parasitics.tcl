# Wire parasitics of the flow's estimates, fitted to sign-off extraction
# The platform's setRC.tcl is a correlation on small blocks. Against the extraction of run
# r14e's routed layout it gives Metal5 0.086 fF/um where the extraction reads 0.204, and
# 2.5 ohm/um and 2 ohm a cut where it reads 0.44 and 20, so repair saw long nets at about
# half their load. flow/layer_rc.tcl holds the fit (scripts/rc_fit.py) of every routing
# layer and cut, and the capacitance scale of each corner.
proc set_flow_rc {corners} {
    global platform_dir flow_dir
    source $platform_dir/setRC.tcl
    source $flow_dir/layer_rc.tcl
    foreach corner $corners {
        if {![dict exists $layer_rc_corner_scale $corner]} { error "no capacitance scale for corner $corner" }
        set scale [dict get $layer_rc_corner_scale $corner]
        dict for {layer rc} $layer_rc_wires {
            lassign $rc resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        dict for {cut resistance} $layer_rc_cuts {
            set_layer_rc -corner $corner -via $cut -resistance $resistance
        }
        lassign $layer_rc_average resistance capacitance
        foreach kind {-signal -clock} {
            set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}
