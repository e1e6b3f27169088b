# Repeats a bus group's max_capacitance in the bus's pin group
{ line = $0 }
/^[ \t]*bus[ \t]*\(/ { inbus = 1; busdepth = depth; cap = "" }
inbus && /^[ \t]*max_capacitance[ \t]*:/ { cap = $0 }
{ print }
inbus && /^[ \t]*pin[ \t]*\(/ && cap != "" { print cap; added++ }
{ depth += gsub(/\{/, "{", line) - gsub(/\}/, "}", line); if (inbus && depth <= busdepth) inbus = 0 }
END { if (!added) { print "sram_bus_limits.awk: no bus limit in " FILENAME > "/dev/stderr"; exit 1 } }
