# ----------------------------------------------------------------------------
# handoff_readback_liberty.tcl : both timing models against the netlist
# ----------------------------------------------------------------------------

set handoff $::env(HANDOFF)
set results {}

proc report {name faults detail} {
    upvar results results
    lappend results [format "%-4s  %-14s %s" [expr {[llength $faults] ? "FAIL" : "PASS"}] $name $detail]
    foreach fault [lrange $faults 0 19] {
        lappend results "      $fault"
    }
    if {[llength $faults] > 20} {
        lappend results "      and [expr {[llength $faults] - 20}] more"
    }
}

# ============================================================================
# Netlist ports
# ============================================================================

set stream [open $handoff/cmu.v]
set text [read $stream]
close $stream
if {[regexp -all -line {^module } $text] != 1 || ![regexp -line {^module cmu \(} $text]} {
    error "cmu.v does not hold module cmu alone"
}
set ports {}
foreach {- direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
    if {$msb eq ""} {
        dict set ports $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
}

# Inputs that no cell reads take no arc. The netlist connects them nowhere.
set unread {}
dict for {name direction} $ports {
    if {$direction eq "input" && [string first "($name)" $text] < 0} {
        lappend unread $name
    }
}

# ============================================================================
# Models
# ============================================================================

# Ports that the functional model must time: those of the atom, packet,
# credit and register ports. Scan ports are held by case analysis in func.
set timed_inputs  {atom_valid atom_data* crd0_* crd1_* cfg_req cfg_we cfg_addr* cfg_wdata*}
set timed_outputs {atom_ready pkt0_* pkt1_* cfg_ack cfg_rdata*}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

define_corners ss ff
foreach corner {ss ff} {
    read_liberty -corner $corner $handoff/cmu_$corner.lib
}

foreach corner {ss ff} {
    set faults {}
    set library [sta::find_liberty cmu_$corner]
    if {$library eq "NULL"} {
        report "liberty $corner" [list "library cmu_$corner not found"] "unread"
        continue
    }
    set cell [$library find_liberty_cell cmu]
    if {$cell eq "NULL"} {
        report "liberty $corner" [list "cell cmu not found"] "unread"
        continue
    }

    set pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        } elseif {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set pins [get_name $member] [get_property $member direction]
            }
            $members finish
        } else {
            dict set pins [get_name $port] [get_property $port direction]
        }
    }
    $iterator finish
    foreach name [lsort [dict keys $ports]] {
        if {![dict exists $pins $name]} {
            lappend faults "port $name has no pin in the model"
        } elseif {[dict get $pins $name] ne [dict get $ports $name]} {
            lappend faults "$name is [dict get $pins $name] in the model and [dict get $ports $name] in the netlist"
        }
    }
    # write_timing_model gives the supplies as plain input pins without arcs.
    set supplies {}
    foreach name [dict keys $pins] {
        if {$name in {VDD VSS}} {
            lappend supplies $name
        } elseif {![dict exists $ports $name]} {
            lappend faults "model pin $name is no port of the netlist"
        }
    }
    foreach clock {clk_core clk_cfg} {
        if {![get_property [get_lib_pins cmu_$corner/cmu/$clock] is_clock]} {
            lappend faults "$clock is not a clock pin"
        }
    }

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set ends [lmap port [list [$arc_set from] [$arc_set to]] {expr {$port eq "NULL" ? "" : [get_name $port]}}]
        dict lappend arcs [lindex $ends 1] [$arc_set role]
        foreach name $ends {
            if {$name in $supplies} {
                lappend faults "supply pin $name has an arc"
            }
        }
    }
    set counts {setup 0 hold 0 output 0}
    foreach name [dict keys $ports] {
        set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
        if {[matches $name $timed_inputs] && $name ni $unread} {
            foreach role {setup hold} {
                if {$role in $roles} {
                    dict incr counts $role
                } else {
                    lappend faults "input $name has no $role arc"
                }
            }
        }
        if {[matches $name $timed_outputs]} {
            if {"Reg Clk to Q" in $roles} {
                dict incr counts output
            } else {
                lappend faults "output $name has no clock-to-output arc"
            }
        }
    }
    report "liberty $corner" $faults "[dict size $pins] pins for [dict size $ports] ports and supplies [join $supplies {, }], [llength $unread] unread inputs,\
        setup arcs [dict get $counts setup], hold arcs [dict get $counts hold], clock-to-output arcs [dict get $counts output]"
}

# ============================================================================
# Corners against each other
# ============================================================================

# A wrapper puts the model in a design of its own, so that the timer gives
# each corner's clock-to-output. The fast model must be the faster one at
# every output group, or it was written with the slow corner loaded.
set wrapper [file join $handoff work readback_wrapper.v]
file mkdir [file dirname $wrapper]
set buses {}
foreach name [lsort [dict keys $ports]] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name - bus bit]} {
        dict lappend buses $bus $bit
    } else {
        dict set buses $name {}
    }
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
    set direction [dict get $ports [expr {[llength $bits] ? "$bus\[[lindex $bits 0]\]" : $bus}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$bus;"
    lappend connections ".$bus\($bus\)"
}
set stream [open $wrapper w]
puts $stream "module readback_wrapper ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  cmu block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design readback_wrapper

# Propagated clocks, because with ideal ones the timer takes the model's
# clock tree path off every arc.
create_clock -name clk_core -period 943  [get_ports clk_core]
create_clock -name clk_cfg  -period 5000 [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk_core [get_ports {atom_ready pkt*}]
set_output_delay 0 -clock clk_cfg  [get_ports {cfg_ack cfg_rdata*}]

set faults {}
set figures {}
foreach {group names} {atom_ready atom_ready packet pkt* cfg_rdata {cfg_ack cfg_rdata*}} {
    set values {}
    foreach corner {ss ff} {
        set path_ends [find_timing_paths -to [get_ports $names] -corner $corner -path_delay max -group_path_count 1]
        if {![llength $path_ends]} {
            lappend faults "$group has no timed path at $corner"
            continue
        }
        lappend values [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
    }
    if {[llength $values] == 2} {
        lassign $values slow fast
        lappend figures [format "%s %.1f/%.1f" $group $slow $fast]
        if {$fast >= $slow} {
            lappend faults [format "%s: FF %.1f ps is not below SS %.1f ps" $group $fast $slow]
        }
    }
}
report "liberty ss-ff" $faults "clock-to-output SS/FF (ps): [join $figures {, }]"

set stream [open $::env(READBACK) a]
puts $stream [join $results \n]
close $stream
puts [join $results \n]
