set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_um $::env(MACRO_HALO_UM)
set halo [expr {round($halo_um * $dbu)}]
set channel [expr {round($::env(MACRO_CHANNEL_UM) * $dbu)}]

# Rows stop one halo short of every SRAM
cut_rows -halo_width_x $halo_um -halo_width_y $halo_um

proc clear_rows {block x1 y1 x2 y2} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set origin_x [lindex [$row getOrigin] 0]
        set origin_y [lindex [$row getOrigin] 1]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set west [expr {max(0, ($x1 - $origin_x) / $width)}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL [expr {min($west, $sites)}] $width
        }
        set east [expr {max(0, ($x2 - $origin_x + $width - 1) / $width)}]
        if {$east < $sites} {
            odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east * $width}] $origin_y $orient HORIZONTAL \
                [expr {$sites - $east}] $width
        }
    }
}

# CHANNELS
# The channels between neighbouring SRAMs and between each SRAM and the core
# edge carry the routes to the side and outer pins, so they lose their rows.
# Soft blockages would keep global placement out too, but with a placement
# region present it counts every blockage as fixed area inside the region and
# diverges (GPL-0305).
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
        clear_rows $block $x1 [$core yMin] $x2 [$box yMin]
    } else {
        clear_rows $block $x1 [$box yMax] $x2 [$core yMax]
    }
    foreach other $macros {
        set neighbour [$other getBBox]
        set gap [expr {[$neighbour xMin] - [$box xMax]}]
        if {$gap > 0 && $gap <= 2 * $channel
            && [$neighbour yMin] < [$box yMax] && [$neighbour yMax] > [$box yMin]} {
            clear_rows $block [$box xMax] [expr {max([$box yMin], [$neighbour yMin]) - $halo}] \
                [$neighbour xMin] [expr {min([$box yMax], [$neighbour yMax]) + $halo}]
        }
    }
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_um -halo_width_y $halo_um
