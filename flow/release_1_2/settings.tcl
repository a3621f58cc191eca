source [file join [file dirname [info script]] .. settings.tcl]

# the change reads release 1.1's final layout and writes its own stages
set start_def $::env(CHANGE_START)
set build $::env(CHANGE_BUILD)

# PARAM bits 7:4 read this release number
set revision 2

# Spare cells of the ring node group, by function. The read of 0x01 is
# built from the frame decode that release 1.1 added for 0x17.
set spare_prefix spare_ring_node_
set spare_tie spare_ring_node_low
set read_cells {
    zero_upper nor0
    zero_address nor1
    zero_middle nor6
    upper_address nand4
    middle_first nand7
    frame_valid nand5
    frame_bits nor2
    frame_bits_low inv1
    read_param nor7
}
# each bit ORs the read into its response register's input; the constant
# comes from the tie net or from the inverter on it
set one_cell inv0
set bit_cells {
    4 {kind ao select ao0}
    5 {kind nand select nand1 merge nand0 invert inv5}
    6 {kind nand select nand3 merge nand2 invert inv2}
    7 {kind ao select ao1}
}

# new wiring stays below M4, and every existing net keeps its wires
set route_bottom_layer M2
set route_top_layer M3
set tap_layers {M2 M3}
set change_layers {M1 M2 M3}
set tap_length 0.06
set tap_clearance 0.03

# margins on the changed register inputs
set eco_setup_margin 60.0
set eco_hold_margin 12.0
