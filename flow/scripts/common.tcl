# ==========================================================================
# common.tcl  Shared setup for the OpenROAD stages
# ==========================================================================

set level_build $::env(LEVEL_BUILD)
set design      $::env(DESIGN_NAME)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit's fast SIMPLE RVT view is a later release than the slow one, and
# differs in arc names only.
suppress_message STA 1111

# --------------------------------------------------------------------------
# Libraries and databases
# --------------------------------------------------------------------------

# Slow and fast corners, macros included. Views written for a single corner
# pass that corner alone.
proc read_libraries {{corners ""}} {
  if {$corners eq ""} {
    set corners $::env(CORNERS)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc read_stage {name} {
  read_db $::level_build/$name.odb
  set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7*]
}

proc write_stage {name} {
  write_db $::level_build/$name.odb
}

# --------------------------------------------------------------------------
# Constraints and parasitics
# --------------------------------------------------------------------------

# Warnings from reading the SDC are kept, so that a stage can refuse a
# constraint that matches nothing.
proc read_constraints {} {
  set file $::level_build/reports/sdc_read.txt
  sta::redirect_file_begin $file
  read_sdc $::env(SDC_FILE)
  sta::redirect_file_end
  set channel [open $file]
  set ::sdc_messages [read $channel]
  close $channel
  puts -nonewline $::sdc_messages
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Pins go by name pattern to one edge each, as PIN_GROUPS lists them
# ({edge patterns} pairs). At the top, side pins stay within the band
# between the tile rows. The clock pin is placed by the floorplan and stays
# fixed.
proc place_level_pins {} {
  set block [ord::get_db_block]
  set span ""
  if {[info exists ::env(TILE_DESIGN)]} {
    set low 0
    set high [[$block getDieArea] yMax]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::env(TILE_DESIGN)} continue
      set box [$inst getBBox]
      if {[$inst getOrient] eq "MX"} {
        set low [expr {max($low, [$box yMax])}]
      } else {
        set high [expr {min($high, [$box yMin])}]
      }
    }
    # The region bounds the pins' centres, so a pin on the track next to a
    # tile row's edge reached 10 nm past it (probe 31p: scan_out[63] from
    # 91.520 um, the row's edge at 91.530 um). The region is kept half the
    # widest side-pin layer's width clear of each edge.
    set margin 0
    foreach name $::env(PIN_LAYERS_HORIZONTAL) {
      set margin [expr {max($margin, ([[[ord::get_db_tech] findLayer $name] getWidth] + 1) / 2)}]
    }
    set low [expr {$low + $margin}]
    set high [expr {$high - $margin}]
    set span [format ":%.3f-%.3f" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
  }
  foreach {edge patterns} $::env(PIN_GROUPS) {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
      if {[$bterm getFirstPinPlacementStatus] eq "FIXED"} continue
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          lappend names [$bterm getName]
          break
        }
      }
    }
    if {![llength $names]} continue
    if {$span ne "" && $edge in {left right}} {
      set_io_pin_constraint -region $edge$span -pin_names $names
    } else {
      set_io_pin_constraint -region $edge:* -pin_names $names
    }
  }
  # Five tracks between pins: at two, the tile's 1,170 pins on one edge
  # left 30,778 of global-route overflow after the tree, at five 638.
  place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
    -min_distance 5 -min_distance_in_tracks
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

proc report_stage {stage} {
  set file $::level_build/reports/$stage.txt
  report_design_area
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
  report_design_area >> $file
  puts "[string totitle $stage] at SS:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# --------------------------------------------------------------------------
# Hold repair in both modes
# --------------------------------------------------------------------------

proc repair_hold_by_mode {} {
  foreach value {0 1} {
    set_case_analysis $value [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20
  }
  set_case_analysis 0 [get_ports scan_en]
}
