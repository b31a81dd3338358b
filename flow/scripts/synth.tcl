# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of cmu at the slow corner
# ----------------------------------------------------------------------------

yosys -import

set build   $::env(BUILD)
set reports $::env(REPORTS)

set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# Read
# ============================================================================

# Cells and the SRAM are black boxes, so that the RTL can instantiate them.
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIB)] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# ============================================================================
# Generic synthesis
# ============================================================================

# The units are mapped one by one and flattened at the end, so that their cells
# keep the unit in their names for the floorplan and the timing reports. Each
# unit costs one ABC call that reads the libraries again (about 8 s).
foreach unit $::env(SYNTH_UNITS) {
    setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
synth -top $::env(DESIGN) -booth -flatten -run :fine

# Copies of a unit whose netlists differ only in generated names (the eight
# lanes, the ten queues) are mapped once, which saves an ABC call each.
proc exact {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc netlist_text {module} {
    set text [tee -q -s result.string dump [exact $module]]
    regsub -all -line {^\s*(module|attribute \\module) .*$} $text {} text
    regsub -all {\$[0-9]+} $text {$} text
    return $text
}

foreach unit $::env(SYNTH_UNITS) {
    set first {}
    foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
        set text [netlist_text $module]
        if {[dict exists $first $text]} {
            chtype -map $module [dict get $first $text]
            delete [exact $module]
        } else {
            dict set first $text $module
        }
    }
}

synth -top $::env(DESIGN) -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Registers are named after their output wires for equivalence checks.
yosys rename -wire {t:$_*DFF*}

# ============================================================================
# Synchronous resets
# ============================================================================

# Generic synthesis leaves some reset flops as plain or enable flops with the
# reset inside the logic of D and E (the committed counts of the sequencer in
# run T1, when they were an unpacked array). Each
# flop whose D turns constant, with E on, once a reset net is tied high in a
# scratch copy of its module is typed as a synchronous-reset flop on that net.
# The net is a reset port, or the output of the unit's register of that port,
# whose driver is then cut in the copy. The registers themselves are skipped.
proc reset_flops {module net driver skip} {
    copy $module reset_probe
    setattr -set keep 1 {reset_probe/t:$_DFF_P_} {reset_probe/t:$_DFFE_P*}
    if {$driver eq {}} {
        delete -port reset_probe/$net
    } else {
        delete reset_probe/[exact $driver]
    }
    yosys cd reset_probe
    connect -set $net 1'1
    yosys cd ..
    for {set pass 0} {$pass < 8} {incr pass} {
        opt_expr -full reset_probe
        opt_clean reset_probe
    }
    set text [tee -q -s result.string dump {reset_probe/t:$_DFF_P_} {reset_probe/t:$_DFFE_P*}]
    delete reset_probe

    set flops {}
    foreach line [split $text \n] {
        if {[regexp {^\s*cell (\S+) \\?(\S+)$} $line -> type name]} {
            set data {}
            set enable {}
        } elseif {[regexp {^\s*connect \\D 1'([01])$} $line -> value]} {
            set data $value
        } elseif {[regexp {^\s*connect \\E 1'([01])$} $line -> value]} {
            set enable $value
        } elseif {[regexp {^\s*end$} $line] && $data ne {} && [lsearch -exact $skip $name] < 0} {
            switch -- $type {
                {$_DFF_P_}   {lappend flops $name "\$_SDFF_PP${data}_"}
                {$_DFFE_PP_} {if {$enable eq "1"} {lappend flops $name "\$_SDFFE_PP${data}P_"}}
                {$_DFFE_PN_} {if {$enable eq "0"} {lappend flops $name "\$_SDFFE_PP${data}N_"}}
            }
        }
    }
    return $flops
}

# Every unit registers each of its reset ports once and uses only that
# register, and a constant does not pass a flop. The plain flops whose D is
# the port itself are therefore found first, and their outputs are probed
# as reset nets of their own.
proc reset_registers {module reset} {
    set text [tee -q -s result.string dump "[exact $module]/t:\$_DFF_P_"]
    set registers {}
    foreach line [split $text \n] {
        if {[regexp {^\s*cell \S+ \\?(\S+)$} $line -> name]} {
            set data {}
            set output {}
        } elseif {[regexp {^\s*connect \\D (\S+)$} $line -> signal]} {
            set data $signal
        } elseif {[regexp {^\s*connect \\Q (\S+)$} $line -> signal]} {
            set output $signal
        } elseif {[regexp {^\s*end$} $line] && $data eq "\\$reset" && $output ne {}} {
            lappend registers $name $output
        }
    }
    return $registers
}

set report [open $reports/synth_reset_flops.txt w]
foreach module [tee -q -s result.string select -list-mod] {
    foreach port [tee -q -s result.string select -list "[exact $module]/i:reset*"] {
        set reset [lindex [split $port /] end]
        set registers [reset_registers $module $reset]
        set probes [list $reset {}]
        foreach {name output} $registers {
            lappend probes $output $name
        }
        foreach {net driver} $probes {
            set flops [reset_flops $module $net $driver [dict keys $registers]]
            yosys cd $module
            foreach {name type} $flops {
                chtype -set $type [exact $name]
                connect -port $name R $net
            }
            yosys cd ..
            puts $report [format "%-40s %-24s %6d" $module [string trimleft $net \\] [expr {[llength $flops] / 2}]]
        }
    }
}
close $report

# Each reset flop becomes a plain flop behind a kit reset gate, which ABC
# cannot fold into the hold feedback, so that a four-state simulation resolves
# every register in reset. Flop types without a mapping stop the run.
tee -q -a $reports/synth_reset_flops.txt select -count {t:$_SDFF*_}
techmap -map $::env(SCRIPTS)/sync_reset_map.v
select -assert-none {t:$_SDFF*_}

# ============================================================================
# Technology mapping
# ============================================================================

dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use_args
opt

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.9"
close $file

# The spline and the lanes hold hand-built prefix adders and Booth trees, which
# the default script restructures into long carry chains. They are mapped
# structurally instead, from LVT and RVT only, so that SLVT stays in reserve.
set script $build/abc_structural.script
set file [open $script w]
puts $file "strash"
puts $file "&get -n"
puts $file "&nf -D $::env(ABC_PERIOD_PS)"
puts $file "&put"
puts $file "buffer -c"
puts $file "upsize -c"
puts $file "dnsize -c"
close $file

set structural_liberty_args {}
foreach lib $::env(SLOW_LIBS) {
    if {![string match *SLVT* $lib]} {
        lappend structural_liberty_args -liberty $lib
    }
}
set structural_modules [lmap unit $::env(STRUCTURAL_UNITS) {string cat $unit {$*}}]
abc -D $::env(ABC_PERIOD_PS) -script $script -constr $constraints {*}$structural_liberty_args {*}$dont_use_args {*}$structural_modules

# Modules mapped above have no generic gates left, so ABC skips them here.
abc -D $::env(ABC_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
# splitnets leaves the single-bit wires that it makes in an order that
# differs from run to run on one input: the design before it was
# byte-identical in two runs, and after it and the clean-up the wires stood
# in different orders, so the renumbering below named them differently
# (runs Y5 and Y6; Gaylord-CMU runs, record G). sort puts the wires and cells
# of every module in name order, and three runs then wrote the same netlist
# (Y7 to Y9).
splitnets
sort
opt_clean -purge
hilomap -hicell {*}$::env(TIE_HI) H -locell {*}$::env(TIE_LO) L
opt_clean -purge

tee -q -o $reports/synth_units.txt stat {*}$liberty_args -liberty $::env(SRAM_LIB)
check -assert -mapped

# ============================================================================
# Write
# ============================================================================

# Cells get public names first, so that flattening prefixes them with their
# unit instead of renumbering them.
yosys rename -enumerate
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
