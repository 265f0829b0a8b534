# NETLIST WITH DIODES
# The flow's own netlist leaves out every cell without logic, the antenna diodes among them, while
# its parasitics name the diodes' pins. The hand-off netlist drops only fill and decap cells, so
# that it reads with the parasitics and matches the GDS.
read_db $::env(LAYOUT_ODB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend fill [$master getName] }
    }
}
write_verilog -remove_cells $fill $::env(LAYOUT_NETLIST)
