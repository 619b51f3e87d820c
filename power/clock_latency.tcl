source [file join [file dirname [info script]] routed_session.tcl]

# ARRIVALS
# The rising arrival at every register and macro clock pin, from the clock
# port through the tree and its gates.
set table [open $::env(POWER_TABLE) w]
puts $table "pin,corner,arrival_ns"
set count 0
# The macro clock pins are also register clock pins to the timer, so each
# pin is written once.
set pins [concat [all_registers -clock_pins] [get_pins -quiet -filter "direction == input" */clk*]]
foreach pin $pins {
    set name [get_full_name $pin]
    if {[info exists written($name)]} continue
    set written($name) 1
    if {[regexp {/clk[01]$} $name] && ![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e3} continue
    puts $table [format "%s,%s,%.4f" $name $corner $arrival]
    incr count
}
close $table
if {$count < 1000} {
    puts "FAIL  only $count clock pins have an arrival"
    exit 1
}
puts "clock pins timed: $count"
