set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set edge [expr {round($::env(MACRO_EDGE_UM) * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]
set scale [expr {double([$core dx]) / ($::env(PLAN_WIDTH_UM) * $dbu)}]

proc snap_up {value origin step} {
    return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

proc snap_down {value origin step} {
    return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

proc align_top {y height} {
    global dbu
    set gcell [expr {round(6.9 * $dbu)}]
    set target [expr {round(0.25 * $dbu)}]
    set track [expr {round(0.68 * $dbu)}]
    set best $y
    set best_error $gcell
    for {set step 0} {$step <= 10} {incr step} {
        set moved [expr {$y + $step * $track}]
        set offset [expr {($moved + $height - $target) % $gcell}]
        set error [expr {min($offset, $gcell - $offset)}]
        if {$error < $best_error} {
            set best $moved
            set best_error $error
        }
    }
    return $best
}

# SLOTS
# Instance, master, row, and x in the plan's width (scaled to the core) or
# the SRAM that it follows one channel to the east, from MACRO_SLOTS. The
# north row is mirrored so that every read port faces the middle band.
set slots $::env(MACRO_SLOTS)

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

# PLACE
set placed [dict create]
foreach {key master_name row anchor} $slots {
    set matches {}
    foreach inst $macros {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master_name
            && ([string match "${key}/*" $name] || [string match "*/${key}/*" $name])} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        utl::error FLW 901 "macros.tcl: [llength $matches] instances of $master_name under $key, expected one"
    }
    set inst [lindex $matches 0]
    set master [$inst getMaster]

    if {[string is double $anchor]} {
        set x [snap_up [expr {[$core xMin] + round($anchor * $scale * $dbu)}] [$core xMin] $site_width]
    } else {
        set x [snap_up [expr {[[[dict get $placed $anchor] getBBox] xMax] + $channel}] [$core xMin] $site_width]
    }
    if {$row eq "north"} {
        set orient MX
        set y [snap_down [expr {[$core yMax] - $edge - [$master getHeight]}] [$core yMin] $row_height]
    } else {
        set orient R0
        set y [snap_up [expr {[$core yMin] + $edge}] [$core yMin] $row_height]
        # Global routing overflowed at the read-data pins along the top edge when that edge
        # lay 1.74 or 0.96 um above a 6.9 um routing-cell boundary, and routed with none at
        # 0 and 0.3 um. The macro moves up in track steps to bring the edge near 0.25 um.
        set y [align_top $y [$master getHeight]]
    }
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set placed $key $inst

    set box [$inst getBBox]
    puts [format "macros.tcl: %-40s %-2s (%9.3f %9.3f) (%9.3f %9.3f)" [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

if {[llength $macros] != [dict size $placed]} {
    utl::error FLW 902 "macros.tcl: [llength $macros] macros in the netlist, [dict size $placed] slots"
}
