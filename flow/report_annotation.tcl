# PARASITICS OF EVERY NET
# Each net with a load must carry a whole RC network from the extraction given, with every pin of
# the net on it. A driver without parasitics passes only when its net has no load, as a spare
# cell's output has none.
source [file join [file dirname [info script]] load_corner.tcl]

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]

set block [ord::get_db_block]
set section ""
set missing 0
set partial 0
set unloaded 0
foreach line [split $report "\n"] {
    if {[regexp {Found (\d+) unannotated drivers} $line]} { set section unannotated; continue }
    if {[regexp {Found (\d+) partially unannotated drivers} $line]} { set section partial; continue }
    set pin [string trim $line]
    if {$pin eq ""} continue
    if {$section eq "partial"} {
        puts "ANNOTATION partial network: $pin"
        incr partial
        continue
    }
    set iterm [$block findITerm $pin]
    set loads 0
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
        incr loads [llength [$net getBTerms]]
    }
    if {$loads > 0} {
        puts "ANNOTATION no parasitics on a loaded net: $pin"
        incr missing
    } else {
        incr unloaded
    }
}
puts "ANNOTATION $corner: $unloaded drivers without a load and without parasitics"
if {$missing || $partial} {
    puts "ANNOTATION FAIL: $missing loaded nets without parasitics, $partial with a partial network"
    exit 1
}
puts "ANNOTATION PASS: every loaded net has a whole network"
