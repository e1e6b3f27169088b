# extract_parasitics changes the routed wires in its session, so the ECO
# reads the parasitics from a session of their own, one rule set a session
read_db $::env(ECO_IN)

# Sign-off's extraction sets these resistances per cut, well above the
# technology LEF's, so the ECO extracts with them too
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
