# A change applied to the start layout in a scratch session, and the result
# written as a netlist and a DEF for the next step to read.
read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
foreach change $::env(STAGE_CHANGES) {
    source $change
}
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
