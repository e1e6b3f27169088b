set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

# ACS REGION
# The eight add-compare-select slices sit together between the input delay
# line and the first survivor column, in the middle band. The band's height is
# taken between the two macros named by ACS_REGION_ROWS, south one first.
proc find_macro {macros key} {
    foreach inst $macros {
        set name [$inst getName]
        if {[string match "${key}/*" $name] || [string match "*/${key}/*" $name]} {
            return $inst
        }
    }
    utl::error FLW 903 "regions.tcl: no SRAM under $key"
}
lassign $::env(ACS_REGION_ROWS) south_key north_key
set west [[find_macro $macros u_dly_in] getBBox]
set east [[find_macro $macros u_surv_a0] getBBox]
set north [[find_macro $macros $north_key] getBBox]
set south [[find_macro $macros $south_key] getBBox]

# The region's edges lie on the site and row grid, or the improver moves
# edge cells half out of it
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]
set x1 [expr {[$west xMax] + $halo}]
set y1 [expr {[$south yMax] + $halo}]
set x2 [expr {[$east xMin] - $halo}]
set y2 [expr {[$north yMin] - $halo}]
set region_box [list \
    [expr {[$core xMin] + int(ceil(double($x1 - [$core xMin]) / $step_x)) * $step_x}] \
    [expr {[$core yMin] + int(ceil(double($y1 - [$core yMin]) / $step_y)) * $step_y}] \
    [expr {[$core xMin] + int(floor(double($x2 - [$core xMin]) / $step_x)) * $step_x}] \
    [expr {[$core yMin] + int(floor(double($y2 - [$core yMin]) / $step_y)) * $step_y}]]

set region [odb::dbRegion_create $block acs_region]
odb::dbBox_create $region {*}$region_box
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region acs_group]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_acs/* [$inst getName]] || [string match */u_acs/* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    utl::error FLW 904 "regions.tcl: no cells under u_acs"
}
puts [format "regions.tcl: acs_region (%.1f %.1f) (%.1f %.1f) holds %d cells" \
    {*}[lmap value $region_box {expr {double($value) / $dbu}}] $members]
