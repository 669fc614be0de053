# Kelvin-ARU synthesis

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
# LIBERTY lists LVT at SS first, then SLVT, then the SRAM views, since the first file sets the
# units.
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}

# barred cells
# The flow swaps every DFFHQNx1 to x3 for its scan twin SDFHx1 to x3, so no other flop may be
# used. Clock gates stay as the RTL instantiates them. The small xp cells are barred as the
# platform bars them, to ease routing.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set_dont_use $barred

# registers
# Keep every register under its RTL name and polarity, for the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Count port paths from the registers' clock, as the budgets do (at_mean_arrival). By default
# the estimate takes them from the clock pin, which charges outputs with the whole tree depth.
set_layout_estimate -figures {latency 0}

# design
read_rtl -top kelvin_aru -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# build
# SYNTH_LIKE names the operator choices of an earlier build: a patched copy then keeps the adder
# trees of the netlist that it is proved against, which the equivalence check needs.
set build_options [list -stages $out/stages]
if {[info exists ::env(SYNTH_LIKE)]} {
    lappend build_options -like $::env(SYNTH_LIKE)
}
synthesize {*}$build_options
write_netlist $out/kelvin_aru.v

# reports
report_results > $out/results.txt
report_choices > $out/choices.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt
report_estimate -path_count 20 > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

# Count cells, flops, area and the SLVT share
set cells 0
set flops 0
set slvt 0
set area 0.0
set macros 0
set report [open $out/cells.txt]
foreach line [split [read $report] \n] {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
    lassign $line count cell_area name
    if {[string match fakeram* $name]} {
        incr macros $count
        continue
    }
    if {![string match *_ASAP7_75t_* $name]} continue
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match DFF* $name]} { incr flops $count }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt $count }
}
close $report
if {$cells == 0} {
    error "no standard cells found in $out/cells.txt"
}

# The estimate of the layout gives the slack that synthesis aimed at; the reports take ideal
# clocks and wires by fan-out alone.
set estimate [open $out/estimate.txt]
if {![regexp {slack (-?[0-9.]+)} [read $estimate] -> estimate_slack]} {
    error "no path slack found in $out/estimate.txt"
}
close $estimate

set summary [list \
    "lanes $::env(LANES)" \
    "cells $cells" \
    "flops $flops" \
    "macros $macros" \
    [format "cell_area_um2 %.1f" $area] \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]] \
    [format "estimate_slack_ps %.1f" $estimate_slack] \
    [format "ideal_worst_slack_ps %.1f" [worst_slack -max]] \
    [format "ideal_total_negative_slack_ps %.1f" [total_negative_slack -max]]]
set counts [open $out/counts.txt w]
puts $counts [join $summary \n]
close $counts
puts [join $summary \n]
