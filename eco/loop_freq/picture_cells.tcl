read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set channel [open $::env(PICTURE_CELLS) w]
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]]} {
        set box [$inst getBBox]
        puts $channel [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($micron)}] \
            [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
}
close $channel
