# Abstract view

source flow/load.tcl

# Write the LEF abstract with every used layer blocked over the core
# flow/abstract.py then puts the supply pins at the bumps and checks the pins.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
puts "abstract: wrote $::env(OUTPUT_LEF)"
