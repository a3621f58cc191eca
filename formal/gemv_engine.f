ICGx2_ASAP7_75t_R.v
stubs/gold_units.v
stubs/units.v
gold/clock_gate.v
gold/synchronizer.v
gold/reset_sync.v
gold/config_node.v
gold/gemv_engine.v
gate/clock_gate.v
gate/synchronizer.v
gate/reset_sync.v
gate/config_node.v
gate/gemv_engine.v
gemv_engine_miter.sv
