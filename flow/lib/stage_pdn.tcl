# Power grid

flow_load $flow_build/2_floorplan.odb
flow_constraints
flow_layers

source flow/$::env(LEVEL)/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $flow_reports/3_pdn_$net.err
}

flow_save 3_pdn
