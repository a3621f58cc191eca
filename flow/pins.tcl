# pins by side; ring_in and ring_out, cfg_in and cfg_out share bit order, layer and track
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set tech [$db getTech]

proc bus_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [expr {[info exists bit] ? $bit : 0}] $name]
            unset -nocomplain bit
        }
    }
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# one pin each on side (west, east, south, north), from start along the edge
proc place_side {ports side layer start step} {
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set position $start
    foreach port $ports {
        switch $side {
            west  { set location [list 0 $position]; set size [list $::pin_length $width] }
            east  { set location [list $::die_width $position]; set size [list $::pin_length $width] }
            south { set location [list $position 0]; set size [list $width $::pin_length] }
            north { set location [list $position $::die_height]; set size [list $width $::pin_length] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# reduction ring, south part of west and east, alternating M4 and M6
set ring_bottom [expr {$core_y + 1.0}]
set ring_in [bus_ports ring_in*]
set ring_out [bus_ports ring_out*]
for {set bit 0} {$bit < [llength $ring_in]} {incr bit} {
    set layer [lindex $ring_pin_layers [expr {$bit % 2}]]
    set y [expr {$ring_bottom + ($bit / 2) * $ring_pin_step}]
    place_side [list [lindex $ring_in $bit]] west $layer $y 0
    place_side [list [lindex $ring_out $bit]] east $layer $y 0
}

# east above the band: partial sums next to the drain, then the register ring
set band_top [expr {$core_y + $ring_band_height + 1.0}]
set psum [concat [bus_ports psum_tdata*] [bus_ports psum_tuser*] [bus_ports psum_tvalid] [bus_ports psum_tlast] [bus_ports psum_tready]]
place_side $psum east $horizontal_pin_layer $band_top $pin_step
set cfg_top [expr {$band_top + [llength $psum] * $pin_step + 2.0}]
place_side [concat [bus_ports cfg_out_valid] [bus_ports cfg_out_data*]] east $horizontal_pin_layer $cfg_top $pin_step

# west above the band: the register ring enters on the tracks on which it
# leaves, with its clock and reset above it
set cfg_in [concat [bus_ports cfg_in_valid] [bus_ports cfg_in_data*]]
place_side $cfg_in west $horizontal_pin_layer $cfg_top $pin_step
place_side [list cfg_clk cfg_rst_n] west $horizontal_pin_layer \
    [expr {$cfg_top + ([llength $cfg_in] + 4) * $pin_step}] $pin_step

# north: clock and reset at the centre, the weight stream around them, scales at the east end
set centre_x [expr {$die_width / 2}]
place_side [list core_clk core_rst_n] north $vertical_pin_layer [expr {$centre_x - $pin_step / 2}] $pin_step
set weight [concat [bus_ports wgt_tdata*] [bus_ports wgt_tvalid] [bus_ports wgt_tlast] [bus_ports wgt_tready]]
set half [expr {[llength $weight] / 2}]
place_side [lrange $weight 0 [expr {$half - 1}]] north $vertical_pin_layer \
    [expr {$centre_x - 2 * $pin_step - ($half - 1) * $pin_step}] $pin_step
place_side [lrange $weight $half end] north $vertical_pin_layer [expr {$centre_x + 2 * $pin_step}] $pin_step
set scale [concat [bus_ports scl_data*] [bus_ports scl_valid] [bus_ports scl_ready]]
place_side $scale north $vertical_pin_layer \
    [expr {$die_width - $core_margin - 2.0 - [llength $scale] * $pin_step}] $pin_step

# south: activation load at the centre, test ports beside the chains that they serve
set activation [concat [bus_ports act_tdata*] [bus_ports act_tvalid] [bus_ports act_tlast] [bus_ports act_tready]]
place_side $activation south $vertical_pin_layer \
    [expr {$centre_x - [llength $activation] / 2 * $pin_step}] $pin_step
set chain_width [expr {$core_width / $scan_chain_count}]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set x [expr {$core_x + ($chain + 0.5) * $chain_width}]
    place_side [list "scan_in\[$chain\]"] south $vertical_pin_layer [expr {$x - 0.6}] 0
    place_side [list "scan_out\[$chain\]"] south $vertical_pin_layer [expr {$x + 0.6}] 0
}
place_side {scan_en test_mode} south $vertical_pin_layer \
    [expr {$centre_x - [llength $activation] / 2 * $pin_step - 3.0}] $pin_step
