# Notchback-DDT constraints shared by every mode; each mode file sets nd_mode first

source /opt/signoff/sdc.tcl

set scan_mode [expr {$nd_mode in {shift capture}}]

# Clocks

if {$scan_mode} {
    set core_period 40.0
    set fabric_period 40.0
} else {
    set core_period 8.333
    set fabric_period 20.0
}
set tck_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks fabric_clk]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk tck}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set clock_ports [get_ports {core_clk fabric_clk tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_load 0.050 $clock_ports
set_load 0.050 [all_outputs]
set_load 0.010 [get_ports pil_*]
set_load 0.030 [get_ports {rpt_* ahb_*}]

# Derates

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Clock relations

# The three clocks are asynchronous in function. Every path between them ends in a two-flop
# synchronizer or is held data qualified by one, so each is bounded by the faster clock's
# period and has no hold check.
set crossing_bound [expr {min($core_period, $fabric_period)}]
if {!$scan_mode} {
    # core and fabric are unrelated in function; bounded by the core period
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    # core and fabric are unrelated in function; bounded by the core period
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fabric_clk] -to [get_clocks core_clk]
    # hold has no meaning across unrelated clocks; the synchronizers absorb it
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
    # hold has no meaning across unrelated clocks; the synchronizers absorb it
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
# TCK is unrelated to both in every mode; bounded by the core clock's period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks {core_clk fabric_clk}]
# TCK is unrelated to both in every mode; bounded by the core clock's period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks {core_clk fabric_clk}] -to [get_clocks tck]
# hold has no meaning across unrelated clocks; the synchronizers absorb it
set_false_path -hold -from [get_clocks tck] -to [get_clocks {core_clk fabric_clk}]
# hold has no meaning across unrelated clocks; the synchronizers absorb it
set_false_path -hold -from [get_clocks {core_clk fabric_clk}] -to [get_clocks tck]

# Port budgets
#
# In shift and capture every functional port is a tester pin with the scan ports' 16 ns.

if {$scan_mode} {
    set pilot_budget 16.0
    set report_budget 16.0
    set bus_budget 16.0
    set bus_clock core_clk
} else {
    set pilot_budget 3.3
    set report_budget 4.2
    set bus_budget 9.0
    set bus_clock fabric_clk
}

set core_outside [at_mean_arrival core_clk]
set bus_outside [at_mean_arrival $bus_clock]
set tck_outside [at_mean_arrival tck]

# Pilot stream

set pilot_inputs [get_ports {pil_valid pil_first pil_i* pil_q* pil_bin*}]
set_input_delay {*}$core_outside -max $pilot_budget $pilot_inputs
set_input_delay {*}$core_outside -min 0.0 $pilot_inputs
set_output_delay {*}$core_outside -max $pilot_budget [get_ports pil_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pil_ready]

# Report stream

set_input_delay {*}$core_outside -max $report_budget [get_ports rpt_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_tready]
set report_outputs [get_ports {rpt_tvalid rpt_tlast rpt_tdata*}]
set_output_delay {*}$core_outside -max $report_budget $report_outputs
set_output_delay {*}$core_outside -min 0.0 $report_outputs

# AHB-Lite, and the fabric reset, whose release is synchronous to fabric_clk

set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fabric_rst_n}]
set_input_delay {*}$bus_outside -max $bus_budget $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
if {!$scan_mode} {
    # A fabric reset sets the copy acknowledge at once, and the core takes a copy after two cycles
    # of acknowledge unless its own fabric reset synchronizer has caught the reset by then. The
    # reset therefore has to reach that synchronizer within 2 ns of the port, which the
    # acknowledge's path through the slave's reset tree can never beat by a core cycle. The
    # bound counts from the port's input delay, which counts from the mean arrival of the
    # fabric_clk tree (its reference pin), so that arrival is added: the one corner's in a
    # session with one corner, the latest corner's where the flow loads several, and 0 before
    # the tree.
    set fabric_reset_lead 2.0
    lassign [::clock_arrival::measure $bus_clock] - - fabric_tree_means
    set fabric_tree 0.0
    dict for {corner seconds} $fabric_tree_means {
        set fabric_tree [expr {max($fabric_tree, [sta::time_sta_ui $seconds])}]
    }
    set_max_delay -ignore_clock_latency [expr {$bus_budget + $fabric_tree + $fabric_reset_lead}] \
        -from [get_ports fabric_rst_n] -to [get_pins u_config_core.u_fabric_reset_sync.stage1*/D]
}
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$bus_outside -max $bus_budget $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# TAP
#
# The host drives TMS, TDI and TRST on the falling edge of TCK and samples TDO one period after
# it changes, so both budgets count from the falling edge.

set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tck_outside -clock_fall -max 20.0 $tap_inputs
set_input_delay {*}$tck_outside -clock_fall -min 0.0 $tap_inputs
set tap_outputs [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tck_outside -clock_fall -max 25.0 $tap_outputs
set_output_delay {*}$tck_outside -clock_fall -min 0.0 $tap_outputs

# Scan ports and the core reset

set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
if {$scan_mode} {
    set_input_delay {*}$core_outside -max 16.0 $scan_inputs
    set_input_delay {*}$core_outside -min 0.0 $scan_inputs
    set_output_delay {*}$core_outside -max 16.0 $scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $scan_outputs
    # scan drives the raw reset past the synchronizers, as a tester pin
    set_input_delay {*}$core_outside -max 16.0 [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
} else {
    # Outside the scan modes the scan pins are quiet tester pins: scan_in only reaches the scan
    # inputs of flops, which scan_en = 0 leaves unused, and scan_out is read by nobody. They get
    # the pilot stream's budget, so that every port is constrained.
    set_input_delay {*}$core_outside -max $pilot_budget [get_ports scan_in*]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$core_outside -max $pilot_budget $scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $scan_outputs
}
if {$nd_mode eq "flow"} {
    # The layout flow times scan_en and the raw reset against one function period, as tight as
    # the function mode's reset bound and tighter than shift's 24 ns, so that the scan enable
    # tree, the reset bypass and their hold are repaired with everything else
    set_input_delay {*}$core_outside -max 0.0 [get_ports {scan_en core_rst_n}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en core_rst_n}]
} elseif {!$scan_mode} {
    # core_rst_n is asynchronous and enters through its two-flop synchronizer; bounded by one core period
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    # the synchronizer absorbs the release, so hold has no meaning here
    set_false_path -hold -from [get_ports core_rst_n]
}

# Test controls

source [file join [file dirname [info script]] test_controls.tcl]
