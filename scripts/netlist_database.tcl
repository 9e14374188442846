# database of a synthesized netlist, linked and unplaced
foreach lef $::env(DATABASE_LEFS) {
    read_lef $lef
}

read_verilog $::env(DATABASE_NETLIST)
link_design $::env(DATABASE_TOP)

write_db $::env(DATABASE_OUT)
