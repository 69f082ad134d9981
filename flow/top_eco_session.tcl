# Session of a top ECO stage on a routed database (eco_input), with its check_sdc report (eco_check_sdc)

read_db $::env(TOP_DIR)/$eco_input
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/top_port_clock.tcl
source $::env(FLOW_DIR)/top_port_registers.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC) $::env(TOP_REPORTS)/$eco_check_sdc

# New nets are estimated as at global route until they are extracted.
set_dont_use [get_lib_cells $::env(DONT_USE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTING_ADJUSTMENT)

# Each extraction runs on a written database in a session of its own
# (eco_extract), so that this session keeps the router's wires as they are.
proc read_extraction {db spef} {
    eco_extract $db $spef $::env(TOP_DIR)/logs/[file rootname [file tail $spef]]_extract.log
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
