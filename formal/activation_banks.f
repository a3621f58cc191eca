ICGx2_ASAP7_75t_R.v
gold/clock_gate.v
gold/bank_ram.v
gold/activation_banks.v
gate/clock_gate.v
gate/bank_ram.v
gate/activation_banks.v
activation_banks_miter.sv
