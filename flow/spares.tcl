# SPARE FABRIC
# Clusters of spare cells from the spare table, placed as fixed
# cells before the logic. In each cluster the tie cell's low output holds
# every input, the spare flip-flops included (clock, data, scan and reset),
# so no spare is clocked, scanned or free to toggle, and every output stays
# open. Sizing, buffering, hold repair, filler and the ECO stage leave them
# alone (dont_touch). Later scripts find them by the name pattern spare_*.
set spare_table [open $::env(SPARE_TABLE) r]
set spare_insts {}
set spare_lows [dict create]
foreach line [split [string trim [read $spare_table]] "\n"] {
    if {[string match "#*" $line] || [string match "cluster,*" $line]} continue
    lassign [split $line ","] cluster band name master_name x y orient
    set inst [odb::dbInst_create $block [master $master_name] $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
    if {$master_name eq "sky130_fd_sc_hd__conb_1"} {
        set low [odb::dbNet_create $block "spare_[format %03d $cluster]_low"]
        [$inst findITerm LO] connect $low
        dict set spare_lows $cluster $low
    }
}
close $spare_table

foreach inst $spare_insts {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    set low [dict get $spare_lows [scan $cluster %d]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm isOutputSignal]} continue
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        $iterm connect $low
    }
}
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low]
puts "spare cells: [llength $spare_insts] in [dict size $spare_lows] clusters"
