ICGx2_ASAP7_75t_R.v
gold/clock_gate.v
gold/stream_window.v
gate/clock_gate.v
gate/stream_window.v
stream_window_miter.sv
