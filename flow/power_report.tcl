source [file join [file dirname [info script]] common.tcl]

# share of the registers that must find their names in the activity file
set register_share_limit 0.97

foreach name {POWER_DEF POWER_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# Workload activity, as a sign-off run writes it: one line per pin of its
# netlist, with toggles per second and the share of time high. The loop that
# closes the file applies it to every pin, which is not wanted here.
set activity_file $::env(POWER_ACTIVITY)
if {![file readable $activity_file]} {
    error "no activity file $activity_file"
}
set file [open $activity_file]
while {[gets $file line] >= 0} {
    if {[string match "foreach *" $line]} break
    if {[string trim $line] eq ""} continue
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        close $file
        error "unparsed line in $activity_file: $line"
    }
    set workload([subst -nocommands -novariables $name]) [list $density $duty]
}
close $file
puts "activity file: [array size workload] pins"

# A register's name ends in the cell type that synthesis gave it
# (advance_q$_DFF_P_), which changes when the RTL gives it an enable. Such a
# register is also found by the name without that ending, if no other
# register of the file shares it.
set register_suffix {\$_[A-Z]+_[A-Z0-9]+_$}
foreach key [array names workload] {
    if {![regexp {^(.+)\.QN?$} $key -> instance]} continue
    if {![regsub $register_suffix $instance {} stem]} continue
    if {[info exists register_stem($stem)] && $register_stem($stem) ne $instance} {
        set register_stem($stem) ""
    } else {
        set register_stem($stem) $instance
    }
}

# typical libraries, the flow's list at TT
read_physical
foreach lib $::env(LAYOUT_LIBS) {
    set typical [file join [file dirname $lib] [string map {_SS_ _TT_} [file tail $lib]]]
    if {![file readable $typical]} {
        error "no typical library for $lib"
    }
    read_liberty $typical
}
read_def $::env(POWER_DEF)
read_constraints $::env(FUNC_SDC)

# A clock whose port drives a buffer or inverter has its tree, and is then
# propagated as the constraints do after the tree step.
set tree 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $source]] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set tree 1
            }
        }
    }
}
if {$tree} {
    set_propagated_clock [all_clocks]
}
puts "clock tree: [expr {$tree ? {propagated} : {ideal}}]"

# parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::platform/setRC.tcl
    if {$tree} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    estimate_parasitics -placement
}

# Activities are set per period of their own clock, so that a layout timed
# at another period does the same work per cycle as the workload run. Each
# clock's period in that run comes from its port's toggle rate.
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![info exists workload($name)]} {
        error "the activity file has no rate for clock $name"
    }
    set run_period($name) [expr {2.0 / [lindex $workload($name) 0]}]
    set source [lindex [get_property $clock sources] 0]
    set clock_rate($name) [lindex [get_property $source activity] 0]
    lappend clock_ports [get_full_name $source]
}

proc clock_of {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks]} {
            return [get_name [lindex $clocks 0]]
        }
    }
    return ""
}

proc workload_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

proc set_workload {pin key clock {invert 0}} {
    lassign $::workload($key) density duty
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set toggles [expr {$density * $::run_period($clock)}]
    set_power_activity -pins $pin -activity $toggles -duty $duty -clock $clock
}

# Input ports count per core clock period. The register ring's ports are on
# cfg_clk, and their few nets are then charged at the core clock's rate.
set ports 0
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports || ![info exists workload($name)]} continue
    lassign $workload($name) density duty
    set_power_activity -input_ports $port -activity [expr {$density * $run_period(core_clk)}] -duty $duty -clock core_clk
    incr ports
}
puts "input ports annotated: $ports of [expr {[llength [all_inputs]] - [llength $clock_ports]}]"

# Only names that a new layout keeps carry activity: register outputs, macro
# outputs and the RTL's clock gates. The rest is propagated by the timer.
set registers 0
set annotated 0
set macro_pins 0
set new_gates {}
foreach cell [get_cells *] {
    set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    if {!$macro && ![get_property $cell is_sequential]} continue
    set clock [clock_of $cell]
    if {$macro} {
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set key [workload_name $pin]
            if {$clock ne "" && [info exists workload($key)]} {
                set_workload $pin $key $clock
                incr macro_pins
            }
        }
        continue
    }
    if {[get_property $cell is_clock_gate]} {
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        set key [workload_name $pin]
        if {$clock ne "" && [info exists workload($key)]} {
            set_workload $pin $key $clock
        } else {
            lappend new_gates $cell
        }
        continue
    }
    incr registers
    if {$clock eq ""} continue
    set base [workload_name $cell]
    if {![info exists workload($base.Q)] && ![info exists workload($base.QN)]} {
        regsub $register_suffix $base {} stem
        if {[info exists register_stem($stem)] && $register_stem($stem) ne ""} {
            set base $register_stem($stem)
        }
    }
    set found 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set output [get_property $pin lib_pin_name]
        set other [expr {$output eq "Q" ? "QN" : "Q"}]
        if {[info exists workload($base.$output)]} {
            set_workload $pin $base.$output $clock
            set found 1
        } elseif {[info exists workload($base.$other)]} {
            set_workload $pin $base.$other $clock 1
            set found 1
        }
    }
    incr annotated $found
}
set share [expr {$registers ? double($annotated) / $registers : 0.0}]
puts [format "registers annotated: %d of %d (%.1f%%)" $annotated $registers [expr {100 * $share}]]
puts "macro outputs annotated: $macro_pins"
if {$share < $register_share_limit} {
    error [format "under %.0f%% of the registers found in the activity file" [expr {100 * $register_share_limit}]]
}

# A clock gate that the activity file does not name passes its clock in the
# cycles in which its enable is high, so its output toggles at its clock's
# rate times the enable's propagated duty, and is high for that share of the
# clock's duty. All enables are read before any output is set, since each
# setting restarts the propagation. SE is held low in function, so ENA alone
# is the enable.
set gate_activity {}
foreach cell $new_gates {
    set enable [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == ENA"] activity] 1]
    lassign [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] activity] density duty
    lappend gate_activity $cell [expr {$density * $enable}] [expr {$duty * $enable}]
}
foreach {cell density duty} $gate_activity {
    set clock [clock_of $cell]
    if {$clock eq ""} {
        error "clock gate [get_full_name $cell] has no clock"
    }
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set_power_activity -pins $pin -activity [expr {2.0 * $density / $clock_rate($clock)}] -duty $duty -clock $clock
}
puts "clock gates from their enable: [llength $new_gates]"

# total and groups, in mW
with_output_to_variable text {report_power -format json -digits 6}
puts [format "%-14s %9s %9s %9s %9s" group internal switching leakage total]
foreach {label name} {Clock clock Sequential sequential Combinational combinational Macro macro Total total} {
    if {![regexp "\"$label\": \{(\[^\}\]*)\}" $text -> body]} {
        error "no $label group in the power report"
    }
    set row {}
    foreach kind {internal switching leakage total} {
        if {![regexp "\"$kind\": (\[-0-9.e+\]+)" $body -> watts]} {
            error "no $kind power of the $label group"
        }
        lappend row [expr {1000 * $watts}]
    }
    puts [format "%-14s %9.3f %9.3f %9.3f %9.3f" $name {*}$row]
    if {$name ne "total" && [lindex $row end] <= 0} {
        error "the $name group is empty"
    }
}

# each instance
set cells [get_cells *]
foreach cell $cells {
    set reference([string map {\\ {}} [get_full_name $cell]]) [get_property $cell ref_name]
}
with_output_to_variable text {report_power -instances $cells -format json -digits 6}
set tsv [expr {[info exists ::env(POWER_TSV)] ? $::env(POWER_TSV) : "$build/[file rootname [file tail $::env(POWER_DEF)]]_power.tsv"}]
set file [open $tsv w]
puts $file [join {instance cell internal_w switching_w leakage_w total_w} \t]
set rows 0
foreach {- name internal switching leakage total} [regexp -all -inline {"name": "([^"]*)",\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": ([^\s,]+)} $text] {
    set name [string map {\\ {}} $name]
    puts $file [join [list $name $reference($name) $internal $switching $leakage $total] \t]
    incr rows
}
close $file
if {$rows != [llength $cells]} {
    error "$rows of [llength $cells] instances in $tsv"
}
puts "instances: $rows in $tsv"
