# The load terms are read from registers and end at register inputs of the
# block, so a plain budget of the period on each side lets synthesis map them
# for speed without a clock of their own.
create_clock -name core_clk -period 941
set_input_delay 300 -clock core_clk [all_inputs]
set_output_delay 300 -clock core_clk [all_outputs]
