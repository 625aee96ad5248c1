# Netlist of a layout database, without the physical cells

read_db $::env(INPUT_DB)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(OUTPUT_NETLIST)
