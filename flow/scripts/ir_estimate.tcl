# ----------------------------------------------------------------------------
# ir_estimate.tcl : static IR drop estimate on sign-off's basis
# ----------------------------------------------------------------------------
#
# An estimate for comparing grids on a placed database, not the sign-off
# figure. No Liberty is read, because the analysis adds an instance's own
# power to the power set here, so every instance gets its power from the
# table of ir_power.tcl, scaled to sign-off's totals (config.mk).

read_db $::env(BUILD)/$::env(IR_DB).odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set load  $::env(IR_LOAD)

# ============================================================================
# Grid
# ============================================================================

if {$::env(IR_GRID)} {
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
    set grid_on_open_database 1
    source $::env(SCRIPTS)/pdn.tcl
    global_connect
}

# ============================================================================
# Sign-off's basis
# ============================================================================

# Ohms per square and per cut: the kit's figures times each layer's minimum
# width, with M8 and M9 at M7's figure, as sign-off applied them in run T1.
# The M9 pins are the sources.
set resistance {
    M1 1.268    V1 17.2
    M2 0.832    V2 17.2
    M3 0.654    V3 17.2
    M4 0.487    V4 11.8
    M5 0.463    V5 11.8
    M6 0.380    V6 8.2
    M7 0.401    V7 8.2
    M8 0.401    V8 6.3
    M9 0.401
}
dict for {layer ohms} $resistance {
    [$tech findLayer $layer] setResistance $ohms
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# ============================================================================
# Load
# ============================================================================

# A cell's unit is the first part of its name without the index; cells
# outside the units count as top.
proc unit_of {name} {
    set dot [string first . $name]
    if {$dot < 0} {
        return top
    }
    return [regsub {\[.*$} [string range $name 0 [expr {$dot - 1}]] {}]
}

set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

set rows {}
set vectorless [dict create]
set table [open $::env(REPORTS)/ir_power.tsv]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name master watts
    if {![dict exists $by_name $name]} {
        error "ir_power.tsv names $name, which $::env(IR_DB) does not hold"
    }
    set inst [dict get $by_name $name]
    set unit [expr {[[$inst getMaster] isBlock] ? "SRAM" : [unit_of $name]}]
    lappend rows $inst $unit $watts
    if {![dict exists $vectorless $unit]} {
        dict set vectorless $unit 0.0
    }
    dict set vectorless $unit [expr {[dict get $vectorless $unit] + $watts}]
}
close $table
if {![llength $rows]} {
    error "ir_power.tsv is empty"
}

# Load A scales all logic by one factor. Load B gives each listed unit its
# own total, and the unlisted units share what is left of the logic total.
set targets [dict create]
if {$load eq "B"} {
    set targets [dict create {*}$::env(IR_WORKLOAD_MW)]
} elseif {$load ne "A"} {
    error "IR_LOAD is $load, not A or B"
}
set listed_mw 0.0
set other_vectorless 0.0
dict for {unit watts} $vectorless {
    if {$unit eq "SRAM"} {
        continue
    }
    if {[dict exists $targets $unit]} {
        set listed_mw [expr {$listed_mw + [dict get $targets $unit]}]
    } else {
        set other_vectorless [expr {$other_vectorless + $watts}]
    }
}
dict for {unit target} $targets {
    if {![dict exists $vectorless $unit] || [dict get $vectorless $unit] <= 0} {
        error "unit $unit of IR_WORKLOAD_MW has no cells with power"
    }
}
set other_mw [expr {$::env(IR_LOGIC_MW) - $listed_mw}]
if {$other_mw < 0 || ($other_mw > 0 && $other_vectorless <= 0)} {
    error "IR_WORKLOAD_MW lists $listed_mw mW against a logic total of $::env(IR_LOGIC_MW) mW"
}

set scale [dict create]
dict for {unit watts} $vectorless {
    if {$unit eq "SRAM"} {
        continue
    } elseif {[dict exists $targets $unit]} {
        dict set scale $unit [expr {[dict get $targets $unit] * 1e-3 / $watts}]
    } else {
        dict set scale $unit [expr {$other_vectorless > 0 ? $other_mw * 1e-3 / $other_vectorless : 0.0}]
    }
}

set scene [sta::cmd_scene]
set total 0.0
set srams 0
foreach {inst unit watts} $rows {
    if {$unit eq "SRAM"} {
        set watts [expr {$::env(IR_SRAM_MW) * 1e-3}]
        incr srams
    } else {
        set watts [expr {$watts * [dict get $scale $unit]}]
    }
    psm::set_inst_power $inst $scene $watts
    set total [expr {$total + $watts}]
}
puts [format "load %s: %d instances, %d SRAMs, %.2f mW" $load [expr {[llength $rows] / 3}] $srams [expr {$total * 1e3}]]

# ============================================================================
# Analysis and summary
# ============================================================================

# The worst drop per rail is read back from the voltage file, with the
# instance where it stands.
set summary [open $::env(REPORTS)/ir_$load.txt w]
puts $summary [format "%-5s %-4s %9s %7s  %s" load rail "drop (mV)" "% 0.7 V" "worst instance (x, y in um)"]
foreach {net reference} [list VDD $supply VSS 0] {
    set voltages $::env(REPORTS)/ir_${load}_$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -voltage_file $voltages

    set worst -1.0
    set where {}
    set file [open $voltages]
    gets $file header
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        if {![string is double -strict $volts]} {
            error "unparsed line in $voltages: $line"
        }
        set drop [expr {abs($reference - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$name ($x, $y)"
        }
    }
    close $file
    if {$worst < 0} {
        error "$voltages holds no voltage"
    }
    puts $summary [format "%-5s %-4s %9.2f %6.2f%%  %s" $load $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $where]
}
close $summary
