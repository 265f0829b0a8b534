# VIA RESISTANCE
# The platform's RC script gives every via a tenth of the resistance that the kit's technology
# LEF states (2 ohms against 20 on Via1 to Via4), and extraction takes its figure from there, so
# repair saw clock and data wires faster than sign-off does. Each cut layer gets the LEF's value
# back. set_layer_rc takes kilohms once the Liberty is read.
set lef_path $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {[info exists ::env(TECH_LEF)]} {
    set lef_path $::env(TECH_LEF)
}
set tech_lef [open $lef_path]
set layer ""
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
        set cut($layer) {}
    } elseif {[info exists cut($layer)] && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set cut($layer) $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $tech_lef

set tech [ord::get_db_tech]
foreach name [array names cut] {
    if {$cut($name) eq "" || [$tech findLayer $name] eq "NULL"} continue
    set_layer_rc -via $name -resistance [expr {$cut($name) / 1000.0}]
    set stored [[$tech findLayer $name] getResistance]
    if {abs($stored - $cut($name)) > 1e-6 * $cut($name)} {
        error "via $name holds $stored ohms after set_layer_rc, not the LEF's $cut($name)"
    }
}
