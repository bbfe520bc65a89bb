source flow/lib/util.tcl

if {![file isfile $::env(INPUT_DB)]} {
  flow_error "missing input $::env(INPUT_DB)"
}

# No constraints are read, because the estimate passes over ideal clock nets and nets that
# case analysis holds constant, and flat timing in every mode needs them all.
load_design
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
