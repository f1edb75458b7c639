# ============================================================================
#  register_gates.tcl    Register-level clock gates among their registers
# ============================================================================

# Sourced twice by place.tcl. Before global placement the registers of a
# gate with more than REGISTER_GATE_PLACE_PINS of them are moved onto the
# gate's own clock, since such a net (128 and 288 pins) pulled its registers
# together and away from their data (run H9: the capture-FIFO data reached
# the fill line 0.81 ns over its 5 ns bound). Smaller gates keep their
# registers, which the net holds together, since with every gate's
# registers free 1,013 of 1,190 groups came out over the slew limit (run
# H10). After global placement the registers are grouped and put on the
# gates and their copies, which are legalized and repaired with the rest of
# the design.

# A register-level gate drives its registers directly, in the place of a
# leaf buffer. It has the drive of a clkbuf_4, so its registers are split
# into groups of at most REGISTER_GATE_SINKS whose pins and estimated wire
# load it by no more than REGISTER_GATE_LOAD. Gates on the same clock,
# enable and test enable (the 32 region gates) are one pool, whose registers
# are grouped together. Each group takes a gate of its pool, or a copy of
# the pool's first gate once they are used up.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set register_gates [dict create]
set pools [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks.u_gate_* $name]} continue
    set output_net [[$inst findITerm GCLK] getNet]
    if {$output_net eq "NULL"} {
        error "register gate $name drives nothing"
    }
    set port_gate 0
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set port_gate 1
        }
    }
    if {$port_gate} continue
    set key [lmap pin {CLK GATE SCE} {
        set net [[$inst findITerm $pin] getNet]
        expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict lappend pools $key $inst
}

if {$register_gate_step eq "detach"} {
    set ::gate_registers [dict create]
    set detached 0
    dict for {key insts} $pools {
        foreach inst $insts {
            set clock [[$inst findITerm CLK] getNet]
            set loads {}
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    error "register gate [$inst getName] drives an SRAM pin"
                }
                lappend loads $iterm
                dict lappend ::gate_registers [$inst getName] [list [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName]]
            }
            if {[llength $loads] <= $::env(REGISTER_GATE_PLACE_PINS)} continue
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $clock
            }
            incr detached
        }
    }
    puts [format "register gates %d, %d with their registers moved onto the gate's clock for placement" \
        [dict size $::gate_registers] $detached]
    return
}

set register_pins {}
set pool_gates {}
set sink_file [open $build/register_gates.txt w]
dict for {key insts} $pools {
    puts $sink_file "gate [llength $pool_gates]"
    lappend pool_gates $insts
    foreach inst $insts {
        foreach register [dict get $::gate_registers [$inst getName]] {
            lassign $register name pin
            set iterm [[$block findInst $name] findITerm $pin]
            lassign [[$iterm getInst] getLocation] x y
            puts $sink_file [format "sink %d %.2f %.2f" [llength $register_pins] [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}]]
            lappend register_pins $iterm
        }
    }
}
close $sink_file

if {[llength $pool_gates]} {
    exec python3 flow/gate_groups.py $build/register_gates.txt $build/register_gates.tcl \
        $::env(REGISTER_GATE_SINKS) $::env(REGISTER_GATE_LOAD) $::env(REGISTER_GATE_PIN_LOAD) \
        $::env(REGISTER_GATE_WIRE_LOAD) >@ stdout
    source $build/register_gates.tcl
    foreach entry $gate_groups {
        lassign $entry index groups
        set insts [lindex $pool_gates $index]
        set first [lindex $insts 0]
        set master [$first getMaster]
        set output [$master findMTerm GCLK]
        set offset_x [expr {([[$output getBBox] xMin] + [[$output getBBox] xMax]) / 2}]
        set offset_y [expr {([[$output getBBox] yMin] + [[$output getBBox] yMax]) / 2}]
        set count 0
        foreach group $groups {
            lassign $group place sinks
            if {$count < [llength $insts]} {
                set gate [lindex $insts $count]
                set net [[$gate findITerm GCLK] getNet]
            } else {
                set copy [expr {$count - [llength $insts] + 1}]
                set gate [odb::dbInst_create $block $master [$first getName]_copy$copy]
                foreach pin {CLK GATE SCE} {
                    [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[[[$first findITerm GCLK] getNet] getName]_copy$copy"]
                [$gate findITerm GCLK] connect $net
            }
            foreach sink $sinks {
                set iterm [lindex $register_pins $sink]
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            $net setSigType CLOCK
            lassign $place x y
            $gate setPlacementStatus PLACED
            $gate setLocation [expr {round($x * $dbu) - $offset_x}] [expr {round($y * $dbu) - $offset_y}]
            dict set register_gates [$gate getName] 1
            incr count
        }
        # Gates of a pool left without a group are taken out with their nets.
        foreach gate [lrange $insts $count end] {
            set net [[$gate findITerm GCLK] getNet]
            puts "register gate [$gate getName] takes no group and is removed"
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $net
        }
    }
    global_connect
}
puts [format "register gates %d in %d pools, with copies" [dict size $register_gates] [llength $pool_gates]]
