# mvu_tile constraints, in ps and fF, for the modes func and shift
set tile_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set tile_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set tile_mode $::env(SIGNOFF_MODE)
}
if {$tile_mode ni {func shift}} {
    error "mvu_tile.sdc: unknown mode $tile_mode"
}

# core clock
if {$tile_mode eq "func"} {
    set period 1176
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# Case analysis holds scan_en, the scan enable and every clock gate's test enable, at its
# value in the mode: low in func, high in shift.
if {$tile_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports scan_en]
}

# port electrical
# The tile views are written without the driver, because write_timing_model would add it to every arc.
if {![info exists ::env(TILE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine ports: bc_*, wt_*, pre_*, drn_* requests and rst_n come from top registers one cycle away
set spine_inputs [get_ports {rst_n bc_* wt_* pre_* drn_valid drn_bank drn_ctx* drn_lane*}]
set spine_outputs [get_ports {drn_data*}]
if {$tile_mode eq "func"} {
    set_input_delay {*}$outside -max 170 $spine_inputs
    set_output_delay {*}$outside -max 130 $spine_outputs
} else {
    set_input_delay {*}$outside -max [expr {0.4 * $period}] $spine_inputs
    set_output_delay {*}$outside -max [expr {0.4 * $period}] $spine_outputs
}
set_input_delay {*}$outside -min 20 $spine_inputs
set_output_delay {*}$outside -min -15 $spine_outputs

# scan ports, 40% of the period
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
