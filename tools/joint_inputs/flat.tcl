# flat timing of the netlist under both settings, and a model written under each
foreach lib $::env(CELL_LIBS) { read_liberty $lib }
read_verilog joint_min.v
link_design joint_min
read_sdc joint_min.sdc
foreach joint {1 0} {
    set_joint_inputs $joint
    foreach port [get_ports {a f}] {
        puts [format "flat joint %s %s setup %.2f hold %.2f" $joint [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
    }
    write_timing_model -library_name joint_min_$joint -cell_name joint_min $::env(OUT)/joint_min_$joint.lib
}
