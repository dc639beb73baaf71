# Test controls by mode
#
# test_mode and the BIST enable are register outputs (the TAP's SCAN_CFG bit and the MBIST
# controller's enable), so their case analysis sits on those registers' Q pins.

set test_mode_pin [get_pins u_tap.test_mode*/Q]
set bist_enable_pin [get_pins u_mbist.bist_en*/Q]

switch $nd_mode {
    func {
        # scan_en is held at 0 in function
        set_case_analysis 0 [get_ports scan_en]
        # test mode is off in function: reset synchronizers in use, memory enables free
        set_case_analysis 0 $test_mode_pin
        # MBIST is idle in function, so the macros take their functional pins
        set_case_analysis 0 $bist_enable_pin
    }
    shift {
        # scan_en is left free in shift, so its own switching into every scan flop and clock-gate
        # test enable is timed across the shift-to-capture and capture-to-shift edges
        # test mode is on while the tester shifts and captures
        set_case_analysis 1 $test_mode_pin
    }
    capture {
        # scan_en is held at 0 for the capture pulse
        set_case_analysis 0 [get_ports scan_en]
        # test mode is on while the tester shifts and captures
        set_case_analysis 1 $test_mode_pin
    }
    mbist {
        # scan_en is held at 0 while MBIST runs
        set_case_analysis 0 [get_ports scan_en]
        # test mode is off while MBIST runs, since it forces the memory enables low
        set_case_analysis 0 $test_mode_pin
        # MBIST drives the macros' BIST pins in this mode
        set_case_analysis 1 $bist_enable_pin
    }
    tap {
        # scan_en is held at 0 while the TAP sets up scan; test mode itself is free here
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {
        # The layout flow holds nothing, so that one repair covers the nets and paths of every mode
    }
}
