create_clock -name vclk -period 1000
set_input_delay 200 -clock vclk [all_inputs]
set_output_delay 200 -clock vclk [all_outputs]
set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]
if {[info exists ::env(CASE_F)] && $::env(CASE_F) ne ""} {
    set_case_analysis $::env(CASE_F) [get_ports f]
}
