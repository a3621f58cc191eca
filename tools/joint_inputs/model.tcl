# the same ports through a written model
read_liberty $::env(MODEL_LIB)
read_verilog joint_min_wrapper.v
link_design joint_min_wrapper
read_sdc joint_min.sdc
foreach port [get_ports {a f}] {
    puts [format "model %s %s setup %.2f hold %.2f" [file rootname [file tail $::env(MODEL_LIB)]] [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
