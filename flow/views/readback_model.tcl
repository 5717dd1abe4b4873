source [file join [file dirname [info script]] corner.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

# TOP AS A MACRO
# The abstract and the timing view of the hand-off, instantiated once in a
# wrapper whose ports carry the top's names.
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
read_lef [need_file $kit/lef/sg13g2_tech.lef]
read_lef [need_file $kit/lef/sg13g2_stdcell.lef]
read_lef [need_file $views/cwbf_top.lef]
read_liberty [need_file $cell_lib]
read_liberty [need_file $::env(TOP_LIB)]

set source [open [need_file $views/cwbf_top.v]]
set netlist [read $source]
close $source
set declarations {}
set connections {}
foreach {line kind range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $netlist] {
  lappend declarations "  $kind $range$name;"
  lappend connections ".$name\($name\)"
}
if {[llength $connections] == 0} {
  error "no port declarations in $views/cwbf_top.v"
}
set wrapper $work/cwbf_top_wrapper_$corner.v
set sink [open $wrapper w]
puts $sink "module cwbf_top_wrapper ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
puts $sink [join $declarations "\n"]
puts $sink "  cwbf_top u_top ([join $connections {, }]);"
puts $sink "endmodule"
close $sink
read_verilog $wrapper
link_design cwbf_top_wrapper

# CONSTRAINTS FOR THE MACRO
# The hand-off SDC's port budgets as they stand. A divided clock becomes a
# virtual clock with its own waveform, and out_clk a clock generated from clk
# through the view's arc, because the view relates every register to clk.
# Its paths then take the divided clock's cycle through multicycle paths and
# its uncertainty through an inter-clock figure.
set source [open [need_file $::env(HANDOFF_SDC)]]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set period ""
set divided {}
set kept {}
foreach line [split $text "\n"] {
  if {[regexp {^create_clock -name CLK -period ([0-9.]+)} $line -> period]} {
    lappend kept $line
  } elseif {[regexp {^create_generated_clock -name (CLK_D\d) -source \[get_ports \{clk\}\] -edges \{(\d+) (\d+) (\d+)\}} $line -> clock first second third]} {
    dict set divided $clock [list $first $second $third]
  } elseif {[regexp {^create_generated_clock -name OUT_CLK } $line]} {
    dict set divided OUT_CLK [dict get $divided CLK_D4]
  } elseif {[regexp {^set_propagated_clock \[get_clocks \{(CLK_D\d)\}\]} $line]} {
    continue
  } elseif {[regexp {^current_design|get_pins} $line]} {
    continue
  } else {
    lappend kept $line
  }
}
if {$period eq ""} {
  error "no CLK in $::env(HANDOFF_SDC)"
}
set lines {}
set rules {}
dict for {clock edges} $divided {
  lassign [lmap edge $edges {expr {($edge - 1) * $period / 2.0}}] rise fall next
  set ratio [expr {round(($next - $rise) / $period)}]
  if {$clock eq "OUT_CLK"} {
    lappend lines "create_generated_clock -name OUT_CLK -source \[get_ports clk\] -edges {$edges} \[get_ports out_clk\]"
    lappend lines "set_propagated_clock \[get_clocks OUT_CLK\]"
  } else {
    lappend lines [format "create_clock -name %s -period %.4f -waveform {%.4f %.4f}" $clock [expr {$next - $rise}] $rise $fall]
  }
  lappend rules "set_multicycle_path -setup $ratio -end -from \[get_clocks $clock\] -to \[get_clocks CLK\]"
  lappend rules "set_multicycle_path -hold [expr {$ratio - 1}] -end -from \[get_clocks $clock\] -to \[get_clocks CLK\]"
  lappend rules "set_multicycle_path -setup $ratio -start -from \[get_clocks CLK\] -to \[get_clocks $clock\]"
  lappend rules "set_multicycle_path -hold [expr {$ratio - 1}] -start -from \[get_clocks CLK\] -to \[get_clocks $clock\]"
  foreach line $kept {
    if {[regexp "^set_clock_uncertainty -setup (\[0-9.\]+) $clock\$" $line -> uncertainty]} {
      lappend rules "set_clock_uncertainty -setup $uncertainty -from \[get_clocks $clock\] -to \[get_clocks CLK\]"
    }
  }
}
# Ports whose budgets count from a divided clock start at the divider gates
# inside the block, which the view does not show, so they are listed but not
# compared.
set uncompared {}
foreach line $kept {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(CLK_D\d)\}\].*\[get_ports \{(\S+)\}\]} $line -> clock port]} {
    dict set uncompared $port $clock
  }
}

set ordered {}
foreach line $kept {
  lappend ordered $line
  if {[regexp {^create_clock -name CLK } $line]} {
    lappend ordered {*}$lines
  }
}
set macro_sdc $work/cwbf_top_macro_$corner.sdc
set sink [open $macro_sdc w]
puts $sink [join [without_drivers [concat $ordered $rules]] "\n"]
close $sink
read_sdc $macro_sdc

write_port_slacks $work/model_$corner.tsv

# COMPARISON
set result [compare_port_slacks $work/model_$corner.tsv $::env(FLAT_TABLE) $::env(TOLERANCE) $::env(COMPARE_TABLE) \
  $corner {model_slack_ns flat_slack_ns} $uncompared]
puts "read-back $corner: $result"
if {![string match "* 0 failed" $result]} {
  puts "VIEWS READ-BACK FAIL: $corner"
  exit 1
}
puts "VIEWS READ-BACK PASS: $corner"
