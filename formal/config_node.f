ICGx2_ASAP7_75t_R.v
gold/clock_gate.v
gold/synchronizer.v
gold/config_node.v
gate/clock_gate.v
gate/synchronizer.v
gate/config_node.v
config_node_miter.sv
