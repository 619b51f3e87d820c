source [file join [file dirname [info script]] routed_session.tcl]

set period [get_property [get_clocks clk] period]

# MACROS
# Every SRAM is found by its master's name, and each pin group gets its worst
# path. Port 1 of a macro whose clock pin is tied has no timing.
# The routed DEF is flat, so every macro stands at the top.
set macros [get_cells -filter "ref_name =~ sky130_sram_*" *]
set table [open $::env(POWER_TABLE) w]
puts $table "macro,port,corner,clock_arrival_ns,into_slack_ns,from_slack_ns"
set count 0
proc slack_of {paths} {
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

foreach macro $macros {
    set name [get_full_name $macro]
    incr count
    foreach port {0 1} {
        set clock_pin [get_pins -quiet $name/clk$port]
        if {[llength $clock_pin] == 0} {
            puts "FAIL  $name has no clk$port pin"
            exit 1
        }
        # Insertion delay is read from the capture clock of the worst path into
        # the port, at the macro's own clock pin, less one period.
        set arrival none
        set select_pin [get_full_name [get_pins $name/csb$port]]
        with_output_to_variable report [list report_checks -to $select_pin -path_delay max -format full_clock_expanded]
        foreach line [split $report \n] {
            if {[string first "$name/clk$port (" $line] >= 0} {
                set arrival [format %.3f [expr {[lindex $line 1] - $period}]]
            }
        }
        if {$port == 0 && $arrival eq "none"} {
            puts "FAIL  no clock arrival read at $name/clk0"
            exit 1
        }
        set inputs [get_pins -quiet [list $name/csb$port $name/addr$port* $name/din$port* $name/web$port $name/wmask$port*]]
        set outputs [get_pins -quiet $name/dout$port*]
        if {$corner eq "slow"} {
            set into [slack_of [find_timing_paths -to $inputs -path_delay max -group_path_count 1]]
            set from [slack_of [find_timing_paths -from $outputs -path_delay max -group_path_count 1]]
        } else {
            set into [slack_of [find_timing_paths -to $inputs -path_delay min -group_path_count 1]]
            set from [slack_of [find_timing_paths -from $outputs -path_delay min -group_path_count 1]]
        }
        puts [format "MACRO %s port %d corner %s clock_arrival_ns %s into_slack_ns %s from_slack_ns %s" \
            $name $port $corner $arrival $into $from]
        puts $table [join [list $name $port $corner $arrival $into $from] ,]
    }
}
close $table
if {$count == 0} {
    puts "FAIL  no SRAM macro found"
    exit 1
}
puts "MACROS $count"
