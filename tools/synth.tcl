# gatesyn script: make passes the design through the environment
set top $env(DESIGN)
set out $env(SYNTH_DIR)

set_thread_count $env(THREADS)

# libraries: standard cells first, since the first sets the units, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# flops must map to DFFHQN so that each has a scan twin; scan flops and clock
# gates come only from the flow and the text
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# keep every register of the text, for the register checks of sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter LANES=$env(LANES) $env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/synth.v
report_results
report_cell_usage -flat
