ICGx2_ASAP7_75t_R.v
gold/clock_gate.v
gold/table_ram.v
gold/decode_lane.v
gate/clock_gate.v
gate/table_ram.v
gate/decode_lane.v
decode_lane_miter.sv
