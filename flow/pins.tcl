set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set scale [expr {double([$core dx]) / ($::env(PLAN_WIDTH_UM) * $dbu)}]
set middle [expr {$die_height / 2.0}]
set pitch 5.44

# ORFS sources this file inside a procedure, so the die size goes in the
# pin_plan namespace for side_pin to read.
namespace eval pin_plan {}
set pin_plan::die_width $die_width
set pin_plan::die_height $die_height

proc side_pin {name edge position} {
    set die_width $pin_plan::die_width
    set die_height $pin_plan::die_height
    switch $edge {
        west  { place_pin -pin_name $name -layer met3 -location [list 0 $position] -pin_size {0.3 1.0} -force_to_die_boundary }
        east  { place_pin -pin_name $name -layer met3 -location [list $die_width $position] -pin_size {0.3 1.0} -force_to_die_boundary }
        north { place_pin -pin_name $name -layer met2 -location [list $position $die_height] -pin_size {0.28 1.0} -force_to_die_boundary }
        south { place_pin -pin_name $name -layer met2 -location [list $position 0] -pin_size {0.28 1.0} -force_to_die_boundary }
    }
}

# WEST
# clk_adc sits between the lanes so that every capture flop is close to it:
# even lane above, odd lane below, bit 0 nearest the clock.
side_pin clk_adc west $middle
for {set bit 0} {$bit < 8} {incr bit} {
    side_pin "adc_even\[$bit\]" west [expr {$middle + ($bit + 1) * $pitch}]
    side_pin "adc_odd\[$bit\]" west [expr {$middle - ($bit + 1) * $pitch}]
}
side_pin rst_adc_n west [expr {$middle - 12 * $pitch}]

# EAST
# Bit 15 (the oldest) on top, then valid and sync below bit 0
set names {}
for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend names "demod_data\[$bit\]"
}
lappend names demod_valid demod_sync
set top [expr {$middle + ([llength $names] - 1) * $pitch / 2.0}]
foreach name $names {
    side_pin $name east $top
    set top [expr {$top - $pitch}]
}

# NORTH
# x positions on north and south are the plan's, scaled to the core
set centre [expr {$core_x0 + $::env(PIN_CLK_CORE_UM) * $scale}]
side_pin clk_core north $centre
side_pin rst_core_n north [expr {$centre + 10.0}]

set names {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "ring_in_data\[$bit\]"
}
lappend names ring_in_frame clk_ring rst_ring_n ring_out_frame
for {set bit 0} {$bit < 8} {incr bit} {
    lappend names "ring_out_data\[$bit\]"
}
lassign $::env(PIN_RING_UM) start span
set start [expr {$core_x0 + $start * $scale}]
set step [expr {$span * $scale / ([llength $names] - 1)}]
foreach name $names {
    side_pin $name north $start
    set start [expr {$start + $step}]
}

# SOUTH
set names {scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lassign $::env(PIN_SCAN_UM) start span
set start [expr {$core_x0 + $start * $scale}]
set step [expr {$span * $scale / ([llength $names] - 1)}]
foreach name $names {
    side_pin $name south $start
    set start [expr {$start + $step}]
}

# Every port must have been placed above
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        utl::error FLW 905 "pins.tcl: port [$bterm getName] has no place in the pin plan"
    }
}
