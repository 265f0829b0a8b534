# EARLY SRAM CLOCKS
# Each SRAM clock pin gets a negative latency, which the tree builder builds as skew and then
# removes, so the macros are clocked SRAM_CLOCK_LEAD ahead of the registers around them.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
}
set sram_clocks {}
foreach master [lsort -unique $macros] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        lappend sram_clocks [get_pins -of_objects $cell -filter "name == A_CLK"]
    }
}
set_clock_latency [expr {-$::env(SRAM_CLOCK_LEAD)}] $sram_clocks
puts "CTS [llength $sram_clocks] SRAM clock pins lead by $::env(SRAM_CLOCK_LEAD) ns"
