# ============================================================================
#  power_groups.tcl    Clock network and register clock-pin power
# ============================================================================

set work $::env(POWER_WORK)
set_thread_count $::env(POWER_THREADS)
set_cmd_units -time ns -capacitance pF

foreach lib [concat $::env(POWER_LIB) $::env(SRAM_LIBS)] {
    read_liberty $lib
}

# The sign-off tool may write its database in a schema that the router
# cannot read. Its export writes the DEF from the same database, so that is
# read instead, on the kit's LEF views.
if {[catch {read_db $::env(POWER_ODB)}]} {
    puts "POWER layout from $::env(POWER_DEF)"
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    read_def $::env(POWER_DEF)
} else {
    puts "POWER layout from $::env(POWER_ODB)"
}
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
#  Activity
# ----------------------------------------------------------------------------

# The table gives transitions per second, the command takes them per ns.
set activity [dict create]
set table [open $::env(POWER_ACTIVITY)]
while {[gets $table line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list [expr {$density * 1e-9}] $duty]
}
close $table

set by_value [dict create]
set by_ports [dict create]
set missing {}
set instances [sta::network_leaf_instances]
foreach inst $instances {
    set name [string map {\\ {}} [get_full_name $inst]]
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set key $name.[get_property $pin lib_pin_name]
        if {[dict exists $activity $key]} {
            dict lappend by_value [dict get $activity $key] $pin
        } else {
            lappend missing $key
        }
    }
    $pins finish
}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    set key [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $activity $key]} {
        dict lappend by_ports [dict get $activity $key] $port
    } else {
        lappend missing $key
    }
}
dict for {value pins} $by_value {
    set_power_activity -pins $pins -density [lindex $value 0] -duty [lindex $value 1]
}
dict for {value ports} $by_ports {
    set_power_activity -input_ports $ports -density [lindex $value 0] -duty [lindex $value 1]
}
puts "POWER instances [llength $instances]"
puts "POWER pins without activity [llength $missing]"
foreach key [lrange $missing 0 19] {
    puts "POWER no activity $key"
}

# ----------------------------------------------------------------------------
#  Clock network
# ----------------------------------------------------------------------------

# Every cell reached from a clock port before a register or SRAM clock pin
# belongs to the network. A clock that reaches a data or enable pin is
# listed, as it would be counted nowhere in the network.
set network [open $work/clock_cells.tsv w]
puts $network "instance\tcell\tclock_gate"
set stray [open $work/clock_stray.tsv w]
puts $stray "pin\tcell"
set seen [dict create]
set front {}
foreach port $::env(POWER_CLOCK_PORTS) {
    lappend front [get_nets -of_objects [get_ports $port]]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set name [string map {\\ {}} [get_full_name $cell]]
            if {[dict exists $seen $name]} continue
            set master [get_property $cell ref_name]
            set is_gate [get_property $cell is_clock_gate]
            set lib_pin [$pin liberty_port]
            set clock_pin [expr {$lib_pin ne "NULL" && [get_property $lib_pin is_clock]}]
            if {[get_property $cell is_memory] || ([get_property $cell is_sequential] && !$is_gate)} {
                if {!$clock_pin} { puts $stray "$name.[get_property $pin lib_pin_name]\t$master" }
                continue
            }
            if {$is_gate && !$clock_pin} {
                puts $stray "$name.[get_property $pin lib_pin_name]\t$master"
                continue
            }
            # Antenna diodes drive nothing. Dummy loads with an open output
            # stay in the network, as the clock alone makes them switch.
            set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {![llength $outputs]} continue
            dict set seen $name 1
            puts $network "$name\t$master\t$is_gate"
            foreach output $outputs {
                if {[$output net] ne "NULL"} { lappend next [$output net] }
            }
        }
    }
    set front $next
}
close $network
close $stray

# ----------------------------------------------------------------------------
#  Register power, then with the clock pin alone switching
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set registers {}
foreach inst $instances {
    if {[get_property $inst is_sequential] && ![get_property $inst is_clock_gate]
        && ![get_property $inst is_memory]} {
        lappend registers $inst
    }
}

set power [dict create]
foreach inst $registers {
    dict set power $inst [sta::instance_power $inst $scene]
}

# Data, scan, reset and output pins keep their duty and stop toggling.
set quiet [dict create]
set clock_pins [dict create]
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property [$pin liberty_port] is_register_clock]} {
            dict lappend clock_pins $inst $pin_name
            continue
        }
        dict lappend quiet [lindex [dict get $activity $name.$pin_name] 1] $pin
    }
}
dict for {duty pins} $quiet {
    set_power_activity -pins $pins -density 0 -duty $duty
}

set table [open $work/registers.tsv w]
puts $table "instance\tcell\tclock_pin\tinternal_w\tswitching_w\tclock_pin_w"
foreach inst $registers {
    set clock_pin [expr {[dict exists $clock_pins $inst] ? [join [dict get $clock_pins $inst] ,] : ""}]
    lassign [dict get $power $inst] internal switching
    set alone [lindex [sta::instance_power $inst $scene] 0]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
                            $clock_pin $internal $switching $alone] \t]
}
close $table
puts "POWER registers [llength $registers]"
puts "POWER finished"
