# Parasitics of a routed DEF for the final timing, the views and the flat checks, by the
# extractor that sign-off runs, so that the flow's slack agrees with sign-off's.
foreach name {TECH_LEF SC_LEFS MACRO_LEFS RC_FILE RCX_RULES DEF_FILE SPEF_FILE} {
  if {![info exists ::env($name)]} {
    puts "FLOW ERROR: $name is not set"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $block_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The technology LEF gives the cuts no resistance. They take the platform's figures for
# estimated wires, which are in kilohms.
set channel [open $::env(RC_FILE)]
set vias 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $channel
if {!$vias} {
  puts "FLOW ERROR: no cut resistance in $::env(RC_FILE)"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
