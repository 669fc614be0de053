# Patch cell synthesis

set out $::env(PATCH_DIR)
set_thread_count 1

# libraries
# The patch takes LVT cells at SS, the base flavour of the block, with the block's barred cells.
# PATCH_FLAVORS may add SLVT for a patch on the block's tightest paths.
set flavors [expr {[info exists ::env(PATCH_FLAVORS)] ? $::env(PATCH_FLAVORS) : "LVT"}]
foreach lib $::env(LIBERTY) {
    foreach flavor $flavors {
        if {[string match *_${flavor}_SS_* $lib]} {
            read_liberty $lib
        }
    }
}
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG*}
if {"SLVT" ni $flavors} {
    lappend barred *_ASAP7_75t_SL
}
set_dont_use $barred

# design
read_rtl -top $::env(PATCH_TOP) $::env(PATCH_RTL)

# constraints
read_sdc $::env(PATCH_SDC)

# build
synthesize -stages $out/stages
write_netlist $out/patch.v
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/timing.txt
