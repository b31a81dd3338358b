# ----------------------------------------------------------------------------
# handoff_ports.tcl : worst port slack by port group
# ----------------------------------------------------------------------------

set port_groups {
    atom_in   in  {atom_valid atom_data[*]}
    atom_out  out {atom_ready}
    credit    in  {crd0_* crd1_*}
    packet    out {pkt0_* pkt1_*}
    cfg_in    in  {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    cfg_out   out {cfg_ack cfg_rdata[*]}
    reset     in  {rst_core_n rst_cfg_n}
    scan_en   in  {scan_en}
    scan_in   in  {scan_in[*]}
    scan_out  out {scan_out[*]}
}

# One line a group: name, worst setup and worst hold slack in ps, or "none"
# where the mode times no path through the group.
proc port_slacks {} {
    global port_groups
    set lines {}
    foreach {group direction names} $port_groups {
        set ports [get_ports $names]
        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        set line [list $group]
        foreach delay {max min} {
            set worst ""
            foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
                set slack [sta::time_sta_ui [$path_end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend line [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
        }
        lappend lines $line
    }
    return $lines
}

# Endpoints that the constraints leave untimed, from check_setup
proc unconstrained_endpoints {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints
    set log [sta::redirect_string_end]
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $log - count]} {
        return $count
    }
    if {[string trim $log] ne ""} {
        error "check_setup: unexpected report '[string trim $log]'"
    }
    return 0
}
