source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# the router's own rule check of a routed database, fill and non-default rules included, as a detailed
# route on it would start from
set database $::env(ROUTE_CHECK_INPUT)
if {![file exists $database]} {
  utl::error FLW 950 "$database is missing"
}
log_cmd read_db $database
source $::env(FASTROUTE_TCL)
log_cmd drt::check_drc -output_file $::env(ROUTE_CHECK_OUTPUT)
