source $::env(FLOW_DIR)/scan_common.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set growth [expr {1.0 + $::env(PLACE_GROWTH_PCT) / 100.0}]
set row_um 2.72
set site_um 0.46
set margin_y [expr {4 * $row_um}]
set margin_x 10.0

proc area_um2 {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# NETLIST
# Utilization counts placed cells, taps and macros over the core, after scan
# replacement and before the clock tree.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
        incr cell_count
    }
}
set scan_area 0.0
set flops 0
foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin
    set scan_area [expr {$scan_area + [area_um2 $twin] - [area_um2 [$inst getMaster]]}]
    incr flops
}
set placed_area [expr {($cell_area + $scan_area) * $growth}]

# OUTLINE
# Core height is a whole number of rows and the die is exactly twice as wide
# as it is high.
proc outline {core_area} {
    global row_um site_um margin_x margin_y
    set best {}
    # A frozen die is kept as it is, and the utilization follows from it.
    if {[info exists ::env(FROZEN_DIE_UM)] && [llength $::env(FROZEN_DIE_UM)] == 2} {
        lassign $::env(FROZEN_DIE_UM) die_width die_height
        set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_um) * $row_um}]
        set sites [expr {int(($die_width - 2.0 * $margin_x) / $site_um)}]
        set core_width [expr {$sites * $site_um}]
        set x0 [expr {round(($die_width - $core_width) / 2.0 / $site_um) * $site_um}]
        return [list $die_width $die_height $x0 $margin_y [expr {$x0 + $core_width}] [expr {$margin_y + $core_height}]]
    }
    # (2 Hd - 2 mx) (Hd - 2 my) = core area, solved for the die height Hd
    set b [expr {-(2.0 * $margin_x + 4.0 * $margin_y)}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
    set die_height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
    set rows [expr {int(($die_height - 2.0 * $margin_y) / $row_um)}]
    foreach count [list $rows [expr {$rows + 1}]] {
        set core_height [expr {$count * $row_um}]
        set die_height [expr {$core_height + 2.0 * $margin_y}]
        set die_width [expr {2.0 * $die_height}]
        set sites [expr {int(($die_width - 2.0 * $margin_x) / $site_um)}]
        set core_width [expr {$sites * $site_um}]
        set error [expr {abs($core_width * $core_height - $core_area)}]
        if {![llength $best] || $error < [lindex $best 0]} {
            set x0 [expr {round(($die_width - $core_width) / 2.0 / $site_um) * $site_um}]
            set best [list $error $die_width $die_height $x0 $margin_y \
                [expr {$x0 + $core_width}] [expr {$margin_y + $core_height}]]
        }
    }
    return [lrange $best 1 end]
}

# TAPS
# Taps depend on the outline, so it is found by trial: floorplan, SRAM rows,
# tap cells, count, and again until the count settles.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area 0.0
set previous -1
for {set trial 1} {$trial <= 6} {incr trial} {
    set core_area [expr {($placed_area + $tap_area + $macro_area) / $target}]
    lassign [outline $core_area] die_width die_height core_x0 core_y0 core_x1 core_y1
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(PLACE_SITE)
    source $::env(FLOW_DIR)/macros.tcl
    source $::env(FLOW_DIR)/tapcell.tcl
    set taps 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $tap_master} {
            incr taps
            odb::dbInst_destroy $inst
        }
    }
    set tap_area [expr {$taps * [area_um2 $tap_master]}]
    puts [format "floorplan_size: trial %d core %.2f x %.2f um, %d taps" $trial \
        [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $taps]
    if {$taps == $previous} {
        break
    }
    set previous $taps
}

# DERIVATION
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set used [expr {$placed_area + $tap_area + $macro_area}]
set lines {}
lappend lines [format "cells after synthesis    %8d  %12.1f um2" $cell_count $cell_area]
lappend lines [format "scan twins (flops)       %8d  %+12.1f um2" $flops $scan_area]
lappend lines [format "placement growth         %7.1f%%  %+12.1f um2" $::env(PLACE_GROWTH_PCT) \
    [expr {$placed_area - $cell_area - $scan_area}]]
lappend lines [format "tap cells                %8d  %12.1f um2" $previous $tap_area]
lappend lines [format "SRAM macros              %8d  %12.1f um2" $macro_count $macro_area]
lappend lines [format "placed total                      %12.1f um2" $used]
lappend lines [format "core at %.1f%%                     %12.1f um2" [expr {100.0 * $target}] [expr {$used / $target}]]
lappend lines [format "core (rows, sites)       %.2f x %.2f um = %.1f um2, %.2f%%" $core_width $core_height \
    [expr {$core_width * $core_height}] [expr {100.0 * $used / ($core_width * $core_height)}]]
if {[info exists ::env(FROZEN_DIE_UM)] && [llength $::env(FROZEN_DIE_UM)] == 2} {
    lappend lines [format "die (2:1, frozen)        %.2f x %.2f um" $die_width $die_height]
} else {
    lappend lines [format "die (2:1)                %.2f x %.2f um" $die_width $die_height]
}
foreach line $lines {
    puts "floorplan_size: $line"
}

set out [open $::env(BUILD_DIR)/floorplan_size.mk w]
foreach line $lines {
    puts $out "# $line"
}
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
close $out
