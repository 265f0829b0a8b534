# FILL CELLS
# The kit's decap cells break rule M1.b, so a placed one stops the flow.
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap* $master]} {
        error "decap cell [$inst getName] placed"
    }
    if {[string match sg13g2_fill* $master]} { incr fill }
}
puts "FILL $fill fill cells"
