set start_def $::env(G17_START)

# 12 groups of four spare flops
set spare_flop_count 48

# the drain's spare group hangs on the write gate of partial sum 11
set spare_group drain
set write_gate {u_drain.u_partial\[11\].u_gate}
set scan_successor_pin {u_drain.u_partial*11*.sum_q*13*_DFF_P_/SI}
set drain_gate_name {u_drain.u_gate}
set gate_cell .u_icg

# the clock point, the spare cells of the scan delay, and the folder that
# the layout goes to
set point $::env(G17_POINT)
set scan_delay $::env(G17_DELAY)
set work $::env(G17_WORK)

# New wiring stays on M2 to M4. The clock nets run on M4 and above and
# reach their pins through short stubs, so a tap needs a piece of M4.
set route_bottom_layer M2
set route_top_layer M4
set tap_layers {M2 M3 M4}
set change_layers {M1 M2 M3 M4}
set tap_length 0.06
set tap_clearance 0.03
