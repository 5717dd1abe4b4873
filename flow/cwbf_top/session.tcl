source [file join [file dirname [info script]] settings.tcl]
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] .. antenna_limits.tcl]

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(GROUP_VIEWS)
set out_dir $::env(STAGE_DIR)
set cell_libs {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}

# ONE CORNER A SESSION
# With both corners loaded, a divided clock takes the slow latency up to its
# gate at the fast corner too.
proc open_corner {corner odb} {
  set ::corners [list $corner]
  define_corners $corner
  read_liberty -corner $corner $::kit/lib/[dict get $::cell_libs $corner]
  read_liberty -corner $corner $::views/cwbf_group_$corner.lib
  read_db $odb
  source $::kit/setRC.tcl
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# CONSTRAINTS ONCE THE TREES ARE BUILT
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}

# HOLD, SHIFT PATHS INCLUDED
# The functional constraints hold scan_en at 0, which leaves the chains' shift
# paths untimed, so hold is repaired with scan_en free.
proc repair_hold {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# DETAILED ROUTE, ANTENNAS AND FILL
# Antenna diodes added after the first pass take one more pass of the router.
proc route_and_fill {drc_report antenna_report} {
  detailed_route -output_drc $drc_report -verbose 1
  lower_antenna_limits $::antenna_margin
  set violations [check_antennas -report_file $antenna_report]
  if {$violations > 0} {
    repair_antennas $::antenna_cell -iterations 3 -ratio_margin 10
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
    check_antennas -report_file $antenna_report
  }
  restore_antenna_limits
  filler_placement $::fill_cells
  global_connect
  check_placement
}

# CLOCK TREE STRUCTURE
# The gate or port at the root of a buffer's tree, traced through buffers.
proc tree_source {inst} {
  while {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    set inst $driver
  }
  return [$inst getName]
}

# A leaf here drives registers only, besides the tree builder's dummy loads:
# a leaf of the tree that feeds the functional gates carries whole gated
# branches.
proc register_leaf {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match sg13g2_*lgcp* [$master getName]]} {
      return 0
    }
  }
  return 1
}

# The divider gate at the root of a cell's clock tree, traced through
# buffers, delay cells and functional clock gates; empty for the hclk tree.
# The divider gates are the clock gates of cwbf_clkgen.
proc divider_of {inst} {
  while {1} {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [string match u_clkgen.* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst $driver
  }
}

# RESET STAGES
proc reset_register {name} {
  foreach inst [$::block getInsts] {
    if {[string match "$name\$*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      return $inst
    }
  }
  error "reset stage $name not found"
}

# The clock pins of the registers on the clock given whose reset pins a
# register reaches, through the test-mode bypass and buffers.
proc reset_loads {register clock} {
  set found {}
  set seen [dict create]
  set nets [list [[$register findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "RESET_B" &&
            $clock in [lmap c [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $c}]} {
          lappend found [$inst getName]/CLK
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
