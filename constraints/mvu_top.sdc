# mvu_top timing constraints (ps, fF)

# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "mvu_top.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1176
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock crossings
# Configuration and status move between clk and ring_clk by request and
# acknowledge through two-stage synchronizers, with the data held from request
# to acknowledge. One core period bounds every crossing so that the data has
# settled before the synchronized request can take it. Hold is meaningless
# between the two asynchronous clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test mode
if {$mode eq "func"} {
    # Functional operation holds scan_mode low.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Scan shift holds scan_mode high.
    set_case_analysis 1 [get_ports scan_mode]
}
# The place and route flow sets TOP_TEST_FREE and leaves scan_en free, so that
# repair sees the shift paths and buffers scan_en as any other net.
if {![info exists ::env(TOP_TEST_FREE)]} {
    if {$mode eq "func"} {
        # Functional operation holds scan_en low.
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Scan shift holds scan_en high.
        set_case_analysis 1 [get_ports scan_en]
    }
} else {
    # scan_en changes only around shift, where clk runs at 10 ns, so the flow
    # gives its paths six core periods instead of one.
    # The spacing is asserted in tb/mvu_scan_tb.v (scan_en spacing) on every scan shift run.
    set_multicycle_path -setup 6 -from [get_ports scan_en]
    set_multicycle_path -hold 5 -from [get_ports scan_en]
    # The ring_clk flops would otherwise take the one-period bound of the
    # crossings, which the input delay's reference latency already uses up.
    set_max_delay [expr {6 * $period}] -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# drive and load
set inputs [all_inputs]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 10 $outputs

# port groups
set weight_in [get_ports {wgt_data[*] wgt_last wgt_valid}]
set weight_out [get_ports wgt_ready]
set activation_in [get_ports {act_data[*] act_bias act_last act_valid}]
set activation_out [get_ports act_ready]
set result_in [get_ports res_ready]
set result_out [get_ports {res_data[*] res_last res_valid}]
set ring_in [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set ring_out [get_ports ring_out]
# The last scan chain holds the ring_clk flops, so its two ports belong to
# ring_clk.
set chains [llength [get_ports scan_in*]]
set ring_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set ring_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]
set scan_in [get_ports {scan_en scan_mode}]
set scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend scan_in [get_ports "scan_in\[$chain\]"]
    lappend scan_out [get_ports "scan_out\[$chain\]"]
}
set core_reset [get_ports rst_n]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ring interface
set_input_delay {*}$ring_outside -max 4500 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4500 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# scan interface
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$core_outside -max $scan_budget $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max $scan_budget $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out
set ring_scan_budget [expr {0.4 * 10000}]
set_input_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max $ring_scan_budget $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

if {$mode eq "func"} {
    # weight stream
    set_input_delay {*}$core_outside -max 530 $weight_in
    set_input_delay {*}$core_outside -min 0 $weight_in
    set_output_delay {*}$core_outside -max 530 $weight_out
    set_output_delay {*}$core_outside -min 0 $weight_out

    # activation stream
    set_input_delay {*}$core_outside -max 590 $activation_in
    set_input_delay {*}$core_outside -min 0 $activation_in
    set_output_delay {*}$core_outside -max 590 $activation_out
    set_output_delay {*}$core_outside -min 0 $activation_out

    # result stream
    set_input_delay {*}$core_outside -max 470 $result_in
    set_input_delay {*}$core_outside -min 0 $result_in
    set_output_delay {*}$core_outside -max 470 $result_out
    set_output_delay {*}$core_outside -min 0 $result_out

    # core reset
    # rst_n is asynchronous to clk. With scan_mode low it reaches only the
    # first stage of the reset synchronizer, so it gets a bound of one core
    # period instead of a budget, and no hold check. The zero input delay only
    # gives the path a start, without which the synchronizer's first stage
    # reads as an unconstrained endpoint.
    set_input_delay {*}$core_outside 0 $core_reset
    set_max_delay 1176 -ignore_clock_latency -from $core_reset
    set_false_path -hold -from $core_reset
} else {
    # functional ports during shift
    set shift_in [concat $weight_in $activation_in $result_in $core_reset]
    set shift_out [concat $weight_out $activation_out $result_out]
    set_input_delay {*}$core_outside -max 4000 $shift_in
    set_input_delay {*}$core_outside -min 0 $shift_in
    set_output_delay {*}$core_outside -max 4000 $shift_out
    set_output_delay {*}$core_outside -min 0 $shift_out
}
