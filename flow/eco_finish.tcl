source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set results $::env(RESULTS_DIR)

proc fail {message} {
  utl::error FLW 965 $message
}

set spliced_def $results/6_eco_spliced.def
if {![file exists $spliced_def]} {
  fail "$spliced_def is missing"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_def $spliced_def
set block [ord::get_db_block]

# a DEF carries no connection rules, so the supply pins of the new cells and of the fill are joined here
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

log_cmd write_db $results/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
log_cmd write_def $results/6_final.def
log_cmd write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
