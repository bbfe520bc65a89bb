# Estimate of the top's static drop on a floorplan, to judge grid and bump ideas before layout:
# the partitions and macros draw their sign-off power, the top's own cells draw nothing (they
# are not placed yet), and each bump is a square source of the pad's size. Layer and cut
# resistances are those of sign-off's drop analysis. Sign-off's ir check decides.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance of each metal (ohm per square) and resistance of each cut (ohm)
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(BLOCK_MW) $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $::env(BLOCK_MW) $master] / 1000.0}]
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(OUT_DIR)/$net.vsrc -voltage_file $::env(OUT_DIR)/$net.voltage.csv
}
