source $::env(FLOW_DIR)/scan_common.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS
# Scan inputs stay open here and are stitched by location after global
# placement (flow/scan_stitch.tcl).
set swapped [dict create]
foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    [$replacement findITerm SCE] connect $scan_enable
    dict incr swapped [$twin getName]
}

set kept 0
foreach inst [$block getInsts] {
    if {[is_synchronizer_first_stage $inst] && [scan_twin [$inst getMaster]] ne ""} {
        incr kept
    }
}
dict for {master count} $swapped {
    puts [format "scan_replace: %6d %s" $count $master]
}
puts "scan_replace: $kept synchronizer first stages keep plain flops"
