read_db $::env(ODB_FILE)
# The picture leaves the power grid out
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
write_def $::env(DEF_FILE)
