# ============================================================================
#  scan_swap.tcl    Mux-D scan twins for every flop
# ============================================================================

set top   $::env(TOP)
set build $::env(BUILD)/scan
read_db $::env(FLOORPLAN_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# The first stage of each synchronizer stays a plain flop, so that no chain
# ends on a flop that may go metastable. Chains are stitched after placement,
# so each scan input loads its own flop's output until then.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $master -> base]} continue
    set name [$inst getName]
    if {[string match $::env(SCAN_EXCEPTIONS) $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "no scan twin for $master ($name)"
    }

    set wiring {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend wiring [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $wiring {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable

    set output [$scan findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set output [$scan findITerm Q_N]
    }
    set loop [$output getNet]
    if {$loop eq "NULL"} {
        set loop [odb::dbNet_create $block "${name}_scan_loop"]
        $output connect $loop
    }
    [$scan findITerm SCD] connect $loop
    incr swapped
}
global_connect

puts "scan flops         $swapped"
puts "plain flops        [llength $kept]"
foreach name [lsort $kept] {
    puts "  $name"
}

write_db $build/$top.odb
write_def $build/$top.def
