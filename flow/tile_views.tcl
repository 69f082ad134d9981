# mvu_tile views for the top at CORNER, from the routed tile: Liberty, and the LEF abstract when LEF is set
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/settings.tcl

# The parasitics come first, so that the port delays take their reference pin from the
# registers' real arrivals. They are the routed tile's extraction (SPEF), read in: the
# timer here does not take extract_parasitics' own result. The SDC is read without its
# driving cell (TILE_VIEWS).
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC) $::env(REPORT_DIR)/10_read_sdc_$corner.txt

set handle [open $::env(REPORT_DIR)/10_views_$corner.txt w]
puts $handle [format "clock_latency_ps %.1f" [mean_clock_arrival clk]]
puts $handle [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $handle [format "hold_wns_ps %.1f" [sta::worst_slack -min]]

set views_design mvu_tile
set views_library mvu_tile_[string tolower $corner]
set views_clock_ports clk
set views_model_file $::env(REPORT_DIR)/10_views_${corner}_model.lib
set views_liberty_file $::env(LIBERTY)
source $::env(FLOW_DIR)/views_liberty.tcl

if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
