# ----------------------------------------------------------------------------
# eco_trim.tcl : clock trim on the last repair round's routed database
# ----------------------------------------------------------------------------

# Two changes to the routed tree where sign-off's clock checks are missed,
# each planned on the extracted wires before any net changes (a changed net
# loses its extracted parasitics in the session); a repair round follows on
# this stage's own extraction.
#  1. A leaf at BUFx24 that drives a register clock pin slower than
#     ECO_CLOCK_SPLIT_SLEW_PS at SS gets a second BUFx24 on its input net,
#     which takes the sinks nearer to the slowest sink than to the driver and
#     stands at their middle. The clock stage's split takes the sinks beyond
#     half the farthest one instead, which on run T21 sent the clone of
#     clknet_leaf_88 to four sinks on the west side and left the slowest
#     sink, 67 um east, at 97.7 ps at TT.
#  2. A port register whose clock arrives more than ECO_PORT_PULL_PS ahead of
#     the mean of clk_core's registers at SS gets one ECO_PORT_PULL_BUFFER in
#     front of its clock pin, if its paths out keep ECO_SKEW_MARGIN_PS of
#     setup slack after ECO_SKEW_STEP_PS. On run T21a the late clock stage's
#     delays moved the mean 6.3 ps later and left 4 of 418 port registers up
#     to 0.5 ps beyond sign-off's 47.15 ps bound, all of them early.
set stage_input  $::env(ECO_INPUT)
set stage_output $::env(ECO_OUTPUT)
set stage_corners {slow fast}
source $::env(SCRIPTS)/setup.tcl

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

read_spef -corner slow $::env(BUILD)/$stage_input.spef
read_spef -corner fast $::env(BUILD)/$stage_input.spef

puts "== ECO before, extracted at both corners"
report_worst_slack -max
report_worst_slack -min
report_tns

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Plan 1: leaves split toward their slowest sink
# ============================================================================

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SPLIT_SLEW_PS)} {
        continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
        continue
    }
    set net [sta::sta_to_db_net [$pin net]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx24_* [[[$driver getInst] getMaster] getName]]} {
        puts [format "ECO: %s at %.1f ps, its driver is no BUFx24 leaf; left" [get_full_name $pin] $slew]
        continue
    }
    if {![dict exists $leaves $net] || [lindex [dict get $leaves $net] 0] < $slew} {
        dict set leaves $net [list $slew {*}[pin_location [sta::sta_to_db_pin $pin]] [get_full_name $pin]]
    }
}

# ============================================================================
# Plan 2: early port registers
# ============================================================================

set data_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni [list $::env(SCAN_ENABLE) rst_core_n rst_cfg_n]} {
        lappend data_inputs $port
    }
}
set port_cells [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
    dict set port_cells [get_full_name $cell] 1
}

set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend arrivals [list [get_full_name [get_cells -of_objects $pin]] $arrival $pin]
    }
}
set mean [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 1}]] / double([llength $arrivals])}]
puts [format "ECO: mean clock arrival of %d clk_core registers %.1f ps at SS" [llength $arrivals] $mean]

set pulled {}
foreach entry $arrivals {
    lassign $entry name arrival pin
    if {![dict exists $port_cells $name]} {
        continue
    }
    set offset [expr {$arrival - $mean}]
    if {abs($offset) <= $::env(ECO_PORT_PULL_PS)} {
        continue
    }
    if {$offset > 0} {
        puts [format "ECO: port register %s %.1f ps late; left" $name $offset]
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst < $::env(ECO_SKEW_STEP_PS) + $::env(ECO_SKEW_MARGIN_PS)} {
        puts [format "ECO: port register %s %.1f ps early, setup out %.1f ps; left" $name $offset $worst]
        continue
    }
    puts [format "ECO: port register %s %.1f ps early, setup out %.1f ps; delayed" $name $offset $worst]
    lappend pulled $inst
}

# ============================================================================
# Changes
# ============================================================================

remove_fillers
global_route -start_incremental -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion
set clock_nets_rerouted {}

dict for {net worst} $leaves {
    lassign $worst slew wx wy pin
    set driver [$net getFirstOutput]
    lassign [pin_location $driver] dx dy
    set moved {}
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr count
        lassign [pin_location $iterm] x y
        if {abs($x - $wx) + abs($y - $wy) < abs($x - $dx) + abs($y - $dy)} {
            lappend moved $iterm
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    if {![llength $moved] || [llength $moved] == $count} {
        puts "ECO: leaf [$net getName] left: [llength $moved] of $count sinks on the slow side"
        continue
    }
    set master [[$driver getInst] getMaster]
    set name "eco_clktrim_[$net getId]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($sx / [llength $moved])}] [expr {int($sy / [llength $moved])}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    set input [[[$driver getInst] findITerm A] getNet]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend clock_nets_rerouted $input $net
    puts [format "ECO: %s (%s) takes %d of %d sinks of %s toward %s (%.1f ps at SS)" \
        $name [$master getName] [llength $moved] $count [$net getName] $pin $slew]
}

set pull_master [[ord::get_db] findMaster $::env(ECO_PORT_PULL_BUFFER)]
if {$pull_master eq "NULL"} {
    error "ECO: no master $::env(ECO_PORT_PULL_BUFFER)"
}
foreach inst $pulled {
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set box [$inst getBBox]
    set delay [odb::dbInst_create $block $pull_master "eco_clkpull_[$inst getId]"]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set output [odb::dbNet_create $block "eco_clkpull_[$inst getId]_net"]
    $output setSigType CLOCK
    [$delay findITerm A] connect $net
    $clock disconnect
    $clock connect $output
    [$delay findITerm Y] connect $output
    lappend clock_nets_rerouted $net
}
puts "ECO: [dict size $leaves] leaves split, [llength $pulled] port registers delayed"

source $::env(SCRIPTS)/eco_route.tcl
