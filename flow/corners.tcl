# ============================================================================
#  corners.tcl    Slow and fast corners with extracted parasitics
# ============================================================================

# The SRAMs have a typical view only, so it stands in at both corners and
# their slack at either corner is an estimate.
proc read_corners {} {
    define_corners ss ff
    foreach {corner library} [list ss $::env(LIB_SLOW) ff $::env(LIB_FAST)] {
        read_liberty -corner $corner $library
        foreach view $::env(FLOW_SRAM_LIBS) {
            read_liberty -corner $corner $view
        }
    }
}

# ----------------------------------------------------------------------------
#  Extraction
# ----------------------------------------------------------------------------

# Each corner is extracted with its own RC rules and timed from its own SPEF.
proc extract_corners {folder} {
    foreach {corner rules} [list ss $::env(RC_RULES_MAX) ff $::env(RC_RULES_MIN)] {
        extract_parasitics -ext_model_file $rules
        write_spef $folder/$corner.spef
    }
    foreach corner {ss ff} {
        read_spef -corner $corner $folder/$corner.spef
    }
}

# ----------------------------------------------------------------------------
#  Slack
# ----------------------------------------------------------------------------

# Worst and total negative slack of setup and hold at each corner, from the
# endpoint report, since the summary commands fold the corners together.
proc report_corner_slack {folder} {
    puts "corner  check   WNS (ns)   TNS (ns)  failing"
    foreach corner {ss ff} {
        foreach {check delay} {setup max hold min} {
            set file $folder/${check}_$corner.rpt
            report_checks -path_delay $delay -corner $corner -format end \
                -group_path_count 1000000 -endpoint_path_count 1 -digits 3 > $file
            set worst 1e9
            set total 0.0
            set failing 0
            set text [open $file]
            while {[gets $text line] >= 0} {
                if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
            }
            close $text
            puts [format "%-7s %-6s %9.3f %10.3f %8d" $corner $check $worst $total $failing]
        }
    }
}

# Keys of sign-off's open items
proc pending_keys {} {
    set keys {}
    if {[file exists tb/pending]} {
        set pending [open tb/pending]
        while {[gets $pending line] >= 0} {
            if {[regexp {^(\S+)} $line -> key]} {
                lappend keys $key
            }
        }
        close $pending
    }
    return $keys
}

# Negative slack of the loaded corners in one mode, except where a pending
# row names its check, mode and corner as sign-off does
# (slack:setup/func/ss_100C_1v60), or the whole slack check, or where an own
# row (flow_slack/setup/func/ss_100C_1v60) lists a miss that only the flow's
# own extraction reads.
proc slack_faults {top mode keys} {
    set faults {}
    foreach {corner view} {ss ss_100C_1v60 ff ff_n40C_1v95} {
        foreach {check delay} {setup -max hold -min} {
            set slack [worst_slack $delay -corner $corner]
            if {$slack >= 0} continue
            set item "$check/$mode/$view"
            set listed 0
            foreach key $keys {
                if {$key eq "$top:slack" || [string match $key "$top:slack:$item"] || $key eq "flow_slack/$item"} {
                    set listed 1
                }
            }
            puts [format "%-26s %8.3f ns %s" $item $slack [expr {$listed ? "pending" : "fails"}]]
            if {!$listed} {
                lappend faults [format "%s slack %.3f ns" $item $slack]
            }
        }
    }
    return $faults
}
