read_db $::env(RESET_DB)
# Taps and fill carry no logic and are left out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESET_NETLIST)
