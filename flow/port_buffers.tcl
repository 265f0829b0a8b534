# PORT BUFFERS
# Every input port must drive buffers, delay cells or inverters and nothing else. Placement's
# repairs can split a port's net so that a buffer takes some loads and the port keeps the rest,
# so each other load that a port drives beside its buffer is moved to the buffer's output.
set block [ord::get_db_block]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set buffers {}
    set inverters {}
    set others {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
            lappend others $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} [$master getName]]} {
            lappend buffers $iterm
        } elseif {[regexp {^sg13g2_inv_[0-9]+$} [$master getName]]} {
            lappend inverters $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[llength $others] == 0} continue
    if {[llength $buffers] == 0} {
        puts "PORT BUFFERS FAIL: port [$bterm getName] drives [llength $others] pins and no buffer"
        exit 1
    }
    set output [[[lindex $buffers 0] getInst] findITerm X]
    set target [$output getNet]
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $target
        incr moved
        puts "PORT BUFFERS [$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [[[lindex $buffers 0] getInst] getName]"
    }
}
puts "PORT BUFFERS $moved pins moved"

source [file join $::env(FLOW_DIR) pre_global_route.tcl]
