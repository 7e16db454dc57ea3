read_db $::env(DATABASE)

# bond pads, corners and pad fillers carry no logic and have no liberty view
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $::env(NETLIST)
