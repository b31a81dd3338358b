# ----------------------------------------------------------------------------
# clock_tree.tcl : clock trees and setup repair on the built tree
# ----------------------------------------------------------------------------

set stage_input 5_dpl
source $::env(SCRIPTS)/setup.tcl

read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder puts macros on a tree of their own, which arrives apart
# from the registers. The SRAM clock pins are taken off the net here and
# hung on the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# ============================================================================
# Trees
# ============================================================================

# The clock pin sits on the west edge. The root buffer and the top levels of
# the tree are placed at the middle of the sinks, so the first net is the
# trunk to the middle of the strip and the next levels form the spine that
# feeds both halves.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
    -apply_ndr none \
    -repair_clock_nets

# ============================================================================
# Trunk repeaters
# ============================================================================

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The tree builder leaves the net from the west-edge clock pin to its root
# buffer, about 280 um, unbuffered (125 ps to the root's output in run T2).
# With CLOCK_TRUNK_STEP set, BUFx24 repeaters are placed along it at that
# spacing, from the root back toward the pin.
if {$::env(CLOCK_TRUNK_STEP) > 0} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set port_net [$block findNet clk_core]
    set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
    lassign [center $pin_box] pin_x pin_y
    set loads [lmap iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} {
        error "clk_core reaches [llength $loads] pins, not one root buffer"
    }
    lassign [center [[lindex $loads 0] getBBox]] root_x root_y
    set length [expr {double(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / $micron}]
    set repeaters [expr {int($length / $::env(CLOCK_TRUNK_STEP))}]
    set root [lindex $loads 0]
    set load_pin [[$root getInst] getName]/[[$root getMTerm] getName]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set x [expr {($root_x + ($pin_x - $root_x) * $share) / $micron}]
        set y [expr {($root_y + ($pin_y - $root_y) * $share) / $micron}]
        insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -net clk_core -load_pins [get_pins $load_pin] \
            -location [list $x $y] -buffer_name clktrunk_$index -net_name clknet_trunk_$index
        set load_pin clktrunk_$index/A
    }
    puts [format "clock trunk: %.0f um from the pin to the root, %d repeaters" $length $repeaters]
}

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Each SRAM clock pin takes its own buffer, placed beside the nearest register
# leaf buffer and fed from its input net, so that it arrives with the
# registers without stretching that net over the bank. The pin loads about
# 25 fF, as much as 50 flops. Hung directly on a leaf, four of them made one
# leaf 130 ps late.

proc register_leaf {inst} {
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_index 0
foreach entry $sram_clocks {
    lassign $entry iterm root
    lassign [center [$iterm getBBox]] sram_x sram_y
    set best_leaf ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match "clkbuf_leaf_*_$root*" [$inst getName]] || ![register_leaf $inst]} {
            continue
        }
        lassign [center [$inst getBBox]] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$best_leaf eq "" || $distance < $best_distance} {
            set best_leaf $inst
            set best_distance $distance
        }
    }
    if {$best_leaf eq ""} {
        error "no register leaf of $root for [[$iterm getInst] getName]"
    }
    set feed [[$best_leaf findITerm A] getNet]
    $iterm connect $feed
    set sram [[$iterm getInst] getName]
    lassign [$best_leaf getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_SRAM_BUF) -net [$feed getName] -load_pins [get_pins $sram/clk] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index
    incr sram_index
    puts "$sram clk beside [$best_leaf getName], fed from [$feed getName]"
}

# ============================================================================
# Latency balancing
# ============================================================================

source $::env(SCRIPTS)/clock_balance.tcl

# ============================================================================
# SRAM clocks ahead of their registers
# ============================================================================

source $::env(SCRIPTS)/sram_clock.tcl

# ============================================================================
# Trunk and spine rule
# ============================================================================

# The trunk and the two spine levels below the root buffer take double
# width and spacing, against coupling and resistance over the long runs.
set tech   [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set widths   {}
set spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    lappend widths   $name [expr {2.0 * [$layer getWidth] / $micron}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $micron}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {$name in {clk_core clk_cfg} || [regexp {^clknet_[0-2]_.*clk_(core|cfg)$} $name]} {
        assign_ndr -ndr clock_trunk -net $name
        incr trunk_nets
    }
}
puts "clock nets on the trunk rule: $trunk_nets"

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets now count from the propagated mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

detailed_placement
check_placement -verbose
# Mirroring follows in a session of its own (mirror.tcl).

# ============================================================================
# Reports and save
# ============================================================================

report_design_area
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(BUILD)/6_tree_placed.odb
