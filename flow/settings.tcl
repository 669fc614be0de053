# Layout settings

# Inputs and outputs
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [env_or BUILD_DIR build]
set layout_dir $build_dir/layout
set report_dir $layout_dir/reports
set netlist [env_or NETLIST $build_dir/synth/kelvin_aru.v]
set sdc_func [env_or SDC_FUNC constraints/func.sdc]
set sdc_shift [env_or SDC_SHIFT constraints/shift.sdc]
set top kelvin_aru
file mkdir $layout_dir $report_dir

set_thread_count [env_or THREADS 8]

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
# Threshold flavours. The flow places LVT and SLVT cells only. The power recovery ECO of release
# 1.3 swaps cells to RVT, so every session on its layout names RVT as well (CELL_FLAVORS).
set cell_flavors [env_or CELL_FLAVORS "LVT SLVT"]
set flavor_suffix [dict create LVT L SLVT SL RVT R]
foreach flavor $cell_flavors {
  if {![dict exists $flavor_suffix $flavor]} {
    error "settings: unknown cell flavour '$flavor' in CELL_FLAVORS"
  }
}
set cell_lefs [lmap flavor $cell_flavors {
  format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform [dict get $flavor_suffix $flavor]
}]
set macro_lefs [list \
  $platform/lef/fakeram_256x64.lef \
  $platform/lef/fakeram7_128x64.lef]

set slow_libs {}
foreach flavor $cell_flavors {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib
                 SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib

# The SRAM views have one corner only, so the fast corner takes the same files.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# Read one corner, ss or ff, or both as two corners of one session
proc read_libraries {{corners ss}} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  set ::named_corners [expr {[llength $corners] > 1}]
  if {$::named_corners} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [expr {$corner eq "ff" ? $::fast_libs : $::slow_libs}] {
      if {$::named_corners} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Read the previous stage's database
proc load_stage {default_in {corners ss}} {
  read_libraries $corners
  set odb_in [env_or ODB_IN $::layout_dir/$default_in]
  puts "reading $odb_in"
  read_db $odb_in
}

# Save the database with its DEF
proc save_stage {default_out} {
  set odb_out [env_or ODB_OUT $::layout_dir/$default_out]
  write_db $odb_out
  write_def [file rootname $odb_out].def
  puts "wrote $odb_out and [file rootname $odb_out].def"
}

# Read an SDC and fail on any warning, such as a name that matches nothing
proc read_sdc_strict {file} {
  tee -variable text [list read_sdc $file]
  set problems [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $problems]} {
    foreach line $problems {
      puts "sdc: $line"
    }
    error "sdc: $file gave [llength $problems] warnings or errors"
  }
  puts "sdc: $file read cleanly"
}

# Floorplan
set utilization 0.52
set scan_and_tap_allowance 1.12
set die_aspect 1.5
# Outline frozen at RTL freeze: die 219.510 x 146.340 um, core 215.190 x 142.020 um
set frozen_row_pairs 263
set frozen_pairs_over 2
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Macros
set hold_master fakeram_256x64
set staging_master fakeram7_128x64
set staging_pattern *staging*
set signature_master fakeram7_128x64
set signature_pattern *sig*
set hold_channel 12.0
set staging_channel 14.0
set signature_channel 10.0
set hold_west_gap 20.0
set signature_east_gap 12.0
set dma_band 16.2
set macro_halo 1.08
set macro_back_gap 0.54
set macro_row_gap 0.96
set channel_mouth 5.0
set macro_y_grid 0.048

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_width 0.024
set pin_length 0.084
set corner_pins {clk rst_n}
set corner_pin_x {3.0 5.0}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
# M1 holds the cells' pins and rails only, and M8 and M9 are kept for the grid.
set signal_layers M2-M7
set clock_layers M4-M7
set bottom_layer M2
set top_layer M7

# Power grid
set bump_table flow/bumps.csv
set bump_pitch 50.0
set supply_voltage 0.63
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 5.4
set top_width 2.0
set top_pitch 6.25
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set macro_grid_halo 0.54

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_count 16
set scan_pclk_chain 15
set scan_out_gate AND2x2_ASAP7_75t_L
set sync_pattern *sync*
set scan_en_buffer BUFx4_ASAP7_75t_L
set scan_en_fanout 24
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_repeater_spacing 50.0
set scan_leaf_strip 15.0

# Placement
# A port cell stands on the free site nearest its pin, at most this far away (doc/plan.rst).
set port_buffer BUFx4_ASAP7_75t_L
set port_cell_reach 10.0
set place_density 0.62
set setup_margin 0.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICGx*DC* SDFL*}

# Clock tree
# SLVT buffers keep the insertion delay under its limit of 350 ps. LVT ones reached 342 ps at
# global route, before extraction.
set clock_buffer BUFx12_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40
set sram_clock_offset 1.5
set sram_clock_lead 20

# Find the arrival of clk at every register and SRAM clock pin, earliest first
# Each pin counts at the midpoint of its early and late arrival, as sign-off takes it. Each entry
# holds the arrival, the pin and whether it is an SRAM's. A session of one corner has no corner names.
proc clock_arrivals {corner} {
  set scene [expr {$::named_corners ? [list -scene $corner] : {}}]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set pins [get_full_name $pin] [list $pin 0]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins "[$inst getName]/clk"]
      dict set pins [get_full_name $pin] [list $pin 1]
    }
  }
  set arrivals {}
  dict for {name entry} $pins {
    lassign $entry pin sram
    tee -variable text -quiet [list report_arrival {*}$scene -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [list [expr {($early + $late) / 2.0}] $name $sram]
    }
  }
  lsort -real -index 0 $arrivals
}

# Report insertion and skew of clk over register and SRAM clock pins, one line a corner
proc report_clock_arrivals {file corners} {
  set out [open $file w]
  foreach corner $corners {
    set arrivals [clock_arrivals $corner]
    lassign [lindex $arrivals 0] low low_pin
    lassign [lindex $arrivals end] high high_pin
    set registers [lmap entry $arrivals {expr {[lindex $entry 2] ? [continue] : [lindex $entry 0]}}]
    set srams [lmap entry $arrivals {expr {[lindex $entry 2] ? [lindex $entry 0] : [continue]}}]
    set line [format "clock %s clk sinks %d insertion_ps %.1f skew_ps %.1f registers %.1f to %.1f srams %.1f to %.1f" \
      $corner [llength $arrivals] $high [expr {$high - $low}] [lindex $registers 0] [lindex $registers end] \
      [lindex $srams 0] [lindex $srams end]]
    puts $out $line
    puts $out [format "  earliest %s %.1f, latest %s %.1f" $low_pin $low $high_pin $high]
    puts $line
    foreach entry $arrivals {
      if {[lindex $entry 2]} {
        puts $out [format "  %s sram %-45s %.1f" $corner [lindex $entry 1] [lindex $entry 0]]
      }
    }
  }
  close $out
}

# Timing repair after the tree, in ps
# The hold cells are barred by the placement's list, and freed for hold repair alone.
set hold_margin 5

# The ECO times each mode on the sign-off extractor's parasitics, so its hold at FF matches
# sign-off's within about 1 ps (runs/corr-1.rst). It keeps 9 ps, so that 8 ps remain for the
# few ps that flat timing at the chip top costs.
set eco_hold_margin 9
# Rounds of the routed ECO, one session each, in this order
set eco_modes {func shift}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Extraction
# The technology LEF gives the cuts no resistance, so each takes the kit's value per cut, in
# ohms, as the platform's wire estimates do.
set extraction_rules $platform/rcx_patterns.rules
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}

# Read the SDC and the extracted parasitics of a routed layout
# The port budgets take the mean clock arrival when the SDC is read, so it is read again once the
# parasitics are in, and the parasitics again after the SDC's loads.
proc read_routed_timing {sdc spef} {
  set ::clock_tree_built 1
  read_sdc_strict $sdc
  read_spef $spef
  read_sdc_strict $sdc
  read_spef $spef
}

# Wire estimates, from the platform's fit to extraction
proc set_parasitic_estimates {} {
  set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
  set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
  foreach via {V1 V2 V3} {
    set_layer_rc -via $via -resistance 1.72E-02
  }
  foreach via {V4 V5} {
    set_layer_rc -via $via -resistance 1.18E-02
  }
  foreach via {V6 V7} {
    set_layer_rc -via $via -resistance 8.20E-03
  }
  set_layer_rc -via V8 -resistance 6.30E-03
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
  set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
}

# IR estimate
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set macro_power {fakeram_256x64 4.0e-3 fakeram7_128x64 2.0e-3}
set input_activity 0.2

# A speed grade's own settings (mk/fast.mk) override the ones above.
if {[info exists ::env(GRADE_TCL)] && $::env(GRADE_TCL) ne ""} {
  puts "settings: grade settings from $::env(GRADE_TCL)"
  source $::env(GRADE_TCL)
}
