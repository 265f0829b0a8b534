# STAGE GATES
# Synthesis keeps the names of the stage registers only, so their gates are found by the nets. An
# unnamed cell joins a stage when every named cell and port on its nets belongs to that stage.
# Nets of more than 32 pins (clock, reset, scan enable, selects) are not followed, nor the bus
# between the stages, on which each stage's output register also feeds back to its own gates.
set stage_ports {fs_stage1 {^fs_in_} fs_stage2 {^fs_out_}}

proc followed {net} {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return 0 }
    set iterms [$net getITerms]
    if {[llength $iterms] > 32} { return 0 }
    set stages {}
    foreach iterm $iterms {
        if {[regexp {^u_fs_stage([12])\.} [[$iterm getInst] getName] -> stage]} { lappend stages $stage }
    }
    expr {[llength [lsort -unique $stages]] < 2}
}

array set owner {}
set frontier {}
foreach inst [$block getInsts] {
    if {[regexp {^u_fs_stage([12])\.} [$inst getName] -> stage]} {
        set owner([$inst getName]) fs_stage$stage
        lappend frontier $inst
    }
}
while {[llength $frontier]} {
    set candidates {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![followed $net]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {![info exists owner($name)] && ![regexp {^u_} $name] && ![[$neighbour getMaster] isBlock]} {
                    dict set candidates $name $neighbour
                }
            }
        }
    }
    set frontier {}
    dict for {name inst} $candidates {
        set stages {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![followed $net]} continue
            foreach other [$net getITerms] {
                set neighbour [[$other getInst] getName]
                if {[info exists owner($neighbour)]} {
                    lappend stages $owner($neighbour)
                } elseif {[regexp {^u_} $neighbour]} {
                    lappend stages other
                }
            }
            foreach bterm [$net getBTerms] {
                set port other
                dict for {stage pattern} $stage_ports {
                    if {[regexp $pattern [$bterm getName]]} { set port $stage }
                }
                lappend stages $port
            }
        }
        set stages [lsort -unique $stages]
        if {[llength $stages] == 1 && $stages ne "other"} {
            set owner($name) $stages
            lappend frontier $inst
        }
    }
}
