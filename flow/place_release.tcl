# FRAME-STORE BUFFERS
# The stage port buffers and the bus repeaters are marked dont_touch only to outlast the removal
# of buffers ahead of timing-driven placement. From here on the repairs may size them.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] && [regexp {^fs_(port_buffer|bus_repeater)_} [$inst getName]]} {
        $inst setDoNotTouch 0
        incr released
    }
}
puts "PLACE $released frame-store buffers released for repair"
