ICGx2_ASAP7_75t_R.v
gold/clock_gate.v
gold/mac_lane.v
gate/clock_gate.v
gate/mac_lane.v
mac_lane_miter.sv
