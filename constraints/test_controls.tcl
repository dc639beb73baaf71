# Test controls by mode

switch $nd_mode {
    shift {
        # scan_en is left free in shift, so its own switching into every scan flop and clock-gate
        # test enable is timed across the shift-to-capture and capture-to-shift edges
    }
    default {
        # scan_en is held at 0 outside shift, as the tester or the system holds it
        set_case_analysis 0 [get_ports scan_en]
    }
}
