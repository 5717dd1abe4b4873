# CORNER FILES
# The SRAM has no -40 C view, so the fast corner takes its -55 C one.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(VIEW_CORNER)
set corner_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set cell_lib $kit/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib
set sram_lib $sram_lib_dir/${sram}_[dict get $sram_corner_names $corner].lib

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

# A level's routed database with its corner's Liberty and parasitics.
proc open_level {} {
  global level mode views corner cell_lib sram_lib
  set level $::env(VIEW_LEVEL)
  set mode $::env(VIEW_MODE)
  set views $::env(VIEWS_DIR)
  read_liberty [need_file $cell_lib]
  if {$level eq "cwbf_group"} {
    read_liberty [need_file $sram_lib]
  } else {
    read_liberty [need_file $::env(GROUP_VIEWS_DIR)/cwbf_group_$corner.lib]
  }
  read_db [need_file $::env(VIEW_ODB)]
  read_spef [need_file $views/${level}_$corner.spef]
}

# HCLK and CLK have no common period (warning 1010). They are asynchronous.
suppress_msg 1010

# A level's own SDC without its set_driving_cell lines, which
# write_timing_model would fold into every arc from the port.
proc write_sdc_without_drivers {source_sdc filtered_sdc} {
  set source [open $source_sdc]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set filtered [open $filtered_sdc w]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $filtered $line
    }
  }
  close $filtered
}
