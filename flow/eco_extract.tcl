source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

proc need_files {args} {
  foreach file $args {
    if {![file exists $file]} {
      utl::error FLW 980 "$file is missing"
    }
  }
}

# the database is read and never written here, because extraction drops the router's patches.
# The via resistances of setRC.tcl need the Liberty units, and the final report's own layer
# values follow them, as in the flow's last step.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(ECO_DATABASE)
need_files $database
log_cmd read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname $::env(PRE_FINAL_REPORT_TCL)] final_rc.tcl]
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)

# the platform's rules hold one model, so every corner gets a copy of the same extraction
set prefix $::env(ECO_SPEF_PREFIX)
log_cmd write_spef ${prefix}SS.spef
foreach corner {TT FF} {
  file copy -force ${prefix}SS.spef ${prefix}${corner}.spef
}
