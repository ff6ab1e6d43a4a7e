# Netlist of a placed database without its physical-only cells, for running
# the simulation checks before the final netlists exist
read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
