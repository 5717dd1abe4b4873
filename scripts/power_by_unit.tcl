set started [clock milliseconds]
set build [file normalize $::env(POWER_BUILD)]
file mkdir $build
file delete $build/instances.tsv $build/summary.tsv
set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set summary {}

proc need_file {variable} {
  set path $::env($variable)
  if {![file readable $path]} {
    error "$variable names $path, which cannot be read"
  }
  return [file normalize $path]
}

proc unescaped {name} {
  return [string map {\\ {}} $name]
}

# VIEWS
# OpenSTA reaches a pin's activity only through arcs that it propagates along,
# and it does not pass the kit's rising_edge arc from A_CLK to A_DOUT on a cell
# without a register, so the workload's activity on A_DOUT and on the read
# registers' D pins would be dropped. A copy of the view makes that arc
# combinational. The clocks are deleted before the power is found, so that no
# clock passes through it.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit_view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
set source [open $kit_view]
set text [read $source]
close $source
set output_pin [string first "pin(A_DOUT\[31:0\])" $text]
set next_pin [string first "pin(" $text [expr {$output_pin + 4}]]
set arc [string first "rising_edge" $text $output_pin]
if {$output_pin < 0 || $arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
  error "$kit_view has no rising_edge arc on A_DOUT"
}
set view $build/${sram}_typ_1p20V_25C.lib
set copy [open $view w]
puts -nonewline $copy [string replace $text $arc [expr {$arc + 10}] combinational]
close $copy
read_liberty $view

# DATABASE
set odb [need_file POWER_ODB]
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne "cwbf_group"} {
  error "$odb holds [$block getName], not cwbf_group"
}

# CELL KINDS
# A clock gate is a cell with a clock pin that is neither a register nor a
# macro. Registers come from the timer, which leaves the gates' latches out.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [unescaped [get_full_name $cell]] 1
}
set kinds {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    set library_cell [get_lib_cells -quiet */$name]
    if {[$cell isBlock]} {
      dict set kinds $name macro
    } elseif {$library_cell eq ""} {
      dict set kinds $name physical
    } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      dict set kinds $name buffer
    } else {
      dict set kinds $name logic
      foreach port [get_lib_pins -quiet */$name/*] {
        set direction [get_property $port direction]
        if {$direction eq "input" && [get_property $port is_clock]} {
          dict set kinds $name gate
        } elseif {$direction eq "output" && [$port function] in {0 1}} {
          dict set kinds $name tie
        }
      }
    }
  }
}

proc instance_kind {inst} {
  global registers kinds
  if {[dict exists $registers [unescaped [$inst getName]]]} {
    return register
  }
  return [dict get $kinds [[$inst getMaster] getName]]
}

# PROBE FOR THE RTL SIMULATION
# One wire for each output pin that the simulation can name, called after the
# pin: every register output (the flop is named after its RTL register and
# yosys's cell type) and the outputs of the gates and macros, which keep their
# RTL instance names. The input ports get a wire each, called after the port.
# A bit of a vector is read through a copy of the whole vector, because yosys
# numbers the bits of a packed array as one flat vector.
if {[info exists ::env(POWER_PROBE)] && $::env(POWER_PROBE) ne ""} {
  set dut $::env(POWER_VCD_DUT)
  set lines {}
  set vectors {}
  set copies {}
  set unprobed {}

  proc reference {signal} {
    upvar copies copies
    if {![regexp {^(.*)\[(\d+)\]$} $signal -> vector bit]} {
      return $signal
    }
    if {![dict exists $copies $vector]} {
      dict set copies $vector "v[dict size $copies]"
    }
    return "probe_copy.[dict get $copies $vector]\[$bit - \$low($vector)\]"
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set name [$bterm getName]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend vectors $base $bit
    } else {
      lappend lines "wire $name = $dut.$name;"
    }
  }
  dict for {base bits} $vectors {
    set bits [lsort -integer $bits]
    lappend lines "wire \[[lindex $bits end]:[lindex $bits 0]\] $base = $dut.$base;"
  }

  foreach inst [$block getInsts] {
    set kind [instance_kind $inst]
    if {$kind ni {register gate macro}} continue
    set name [unescaped [$inst getName]]
    set outputs [lmap iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
    }]
    if {$kind eq "register"} {
      if {![regexp {^(.+)\$_[A-Z0-9_]+$} $name -> register] || [llength $outputs] != 1} {
        lappend unprobed $name
        continue
      }
      set pin [[lindex $outputs 0] getMTerm]
      lappend lines "wire \\$name/[$pin getName] = [reference $dut.$register];"
    } else {
      foreach iterm $outputs {
        set pin [[$iterm getMTerm] getName]
        lappend lines "wire \\$name/$pin = [reference $dut.$name.$pin];"
      }
    }
  }

  lappend lines "if (1) begin : probe_copy"
  dict for {vector wire} $copies {
    lappend lines "  wire \[\$bits($vector)-1:0\] $wire = $vector;"
  }
  lappend lines "end"
  set probe_file [open $::env(POWER_PROBE) w]
  puts $probe_file "// Written by scripts/power_by_unit.tcl from $odb"
  puts $probe_file [join $lines "\n"]
  close $probe_file
  puts "probe: [llength $lines] wires, [llength $unprobed] registers without an RTL name ([lrange $unprobed 0 4])"
  exit [expr {[llength $unprobed] > 0}]
}

# PARASITICS
# A driver without parasitics is allowed only on a net without loads (the
# tree's dummy loads, an unused input).
if {$::env(POWER_SPEF) ne ""} {
  set spef [need_file POWER_SPEF]
  read_spef $spef
  dict set summary parasitics $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $text -> count names partial]} {
    error "unparsed parasitic annotation report:\n$text"
  }
  set missing {}
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      set net [[$block findBTerm $name] getNet]
    }
    if {$net ne "NULL" && [llength [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]] > 0} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0 || $partial > 0} {
    error "$spef leaves [llength $missing] loaded drivers ([lrange $missing 0 4]) and $partial partly without parasitics"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  dict set summary parasitics "estimated from placement"
}

# CONSTRAINTS
# The group's constraints give the port drivers and loads. Their clock ports
# root the clock tree below.
read_sdc $root/constraints/cwbf_group/func.sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_full_name $port]
  }
}

# CLOCK NETS
# From each clock port through buffers, inverters and clock gates, down to the
# register and macro clock pins.
set clock_nets {}
set tree_cells {}
set queue [lmap port $clock_ports { [$block findBTerm $port] getNet }]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [instance_kind $inst]
    if {$kind ni {buffer gate}} continue
    if {$kind eq "buffer"} {
      dict set tree_cells [$inst getName] 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend queue [$output getNet]
      }
    }
  }
}

# Before the clock tree is built, every clock pin takes the slew of a built
# tree's clock pins in place of the slew of an unbuffered net.
if {[dict size $tree_cells] == 0} {
  set sinks {}
  foreach name [dict keys $clock_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set_assigned_transition $::env(POWER_CLOCK_SLEW) $sinks
  dict set summary clock_slew "$::env(POWER_CLOCK_SLEW) ns assigned to [llength $sinks] clock pins"
}

# ACTIVITY
# read_vcd annotates the pins that the probe's wires are named after. The
# sign-off run's annotation file holds one set command for each pin and port,
# then a loop that applies them. Each set is evaluated alone, in a safe
# interpreter, and the activities are applied here, so that a line that fails,
# a name that matches nothing and a file cut short are each caught.
if {$::env(POWER_VCD) ne ""} {
  set vcd [need_file POWER_VCD]
  dict set summary mode vcd
  dict set summary activity $vcd
  sta::redirect_string_begin
  read_vcd -scope $::env(POWER_VCD_SCOPE) $vcd
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp {Annotated (\d+) pin activities} $text -> vcd_pins] || $vcd_pins == 0} {
    error "read_vcd annotated no pins from $vcd"
  }
  dict set summary vcd_pins $vcd_pins
  set origin vcd
} else {
  set activity_file [need_file POWER_ACTIVITY]
  dict set summary mode activity
  dict set summary activity $activity_file
  set reader [interp create -safe]
  $reader eval {namespace eval ::so {}}
  set source [open $activity_file]
  set command ""
  set first_line 0
  set line_number 0
  set loops 0
  while {[gets $source line] >= 0} {
    incr line_number
    if {$command eq ""} {
      set first_line $line_number
    }
    append command $line "\n"
    if {![info complete $command]} continue
    set words [string trim $command]
    set command ""
    if {$words eq ""} continue
    if {$loops > 0} {
      error "$activity_file line $first_line follows the annotation loop"
    }
    if {[string match {foreach *} $words]} {
      incr loops
      continue
    }
    if {![string match {set "::so::activity(*} $words]} {
      error "$activity_file line $first_line is not an activity: [string range $words 0 80]"
    }
    if {[catch {$reader eval $words} message]} {
      error "$activity_file line $first_line fails: $message"
    }
  }
  close $source
  if {$command ne ""} {
    error "$activity_file ends inside the command of line $first_line"
  }
  if {$loops != 1} {
    error "$activity_file ends before its annotation loop"
  }
  set activities [$reader eval {array get ::so::activity}]
  interp delete $reader
  set used {}
  foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
                                 [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
      set key [string map {\\ {} / .} [get_full_name $object]]
      if {![dict exists $activities $key]} continue
      lassign [dict get $activities $key] density duty
      if {![string is double -strict $density] || ![string is double -strict $duty]} {
        error "$activity_file gives $key the activity [dict get $activities $key]"
      }
      $setter $object $density $duty
      dict set used $key 1
    }
  }
  set unused [lmap key [dict keys $activities] { if {[dict exists $used $key]} continue; set key }]
  if {[llength $unused] > 0} {
    error "[llength $unused] names of $activity_file match no pin or port of $odb ([lrange $unused 0 4])"
  }
  dict set summary activity_names [dict size $activities]
  set origin user
}

# Every other pin's activity now follows from the annotated ones.
delete_clock [all_clocks]

if {$origin eq "vcd"} {
  # The timer seeds the tie cells' outputs, roots of its graph, with the default
  # input activity, so they are set constant here.
  foreach inst [$block getInsts] {
    if {[instance_kind $inst] ne "tie"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set port [[$iterm getMTerm] getName]
      set value [[get_lib_pins */[[$inst getMaster] getName]/$port] function]
      sta::set_power_pin_activity [get_pins [$inst getName]/$port] 0.0 $value
    }
  }

  # Every register, gate and macro output must carry the simulation's toggles.
  set missing {}
  foreach inst [$block getInsts] {
    if {[instance_kind $inst] ni {register gate macro}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[lindex [get_property $pin activity] 2] ne "vcd"} {
        lappend missing [get_full_name $pin]
      }
    }
  }
  if {[llength $missing] > 0} {
    error "$vcd leaves [llength $missing] register, gate and macro outputs unannotated ([lrange $missing 0 4])"
  }
}

# ANNOTATION COVERAGE
# Every connected signal pin of a cell with a view counts, and an activity
# counts as annotated only where it came from the file or the VCD.
set pin_count 0
set origins {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pin_count
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
dict set summary pins $pin_count
dict set summary annotated [expr {[dict exists $origins $origin] ? [dict get $origins $origin] : 0}]
dict set summary origins $origins

# Port-driven clock nets have no driving cell, so their switching is in no
# cell's power and not in the design total. It is given beside the table.
set supply 1.2 ;# typ_1p20V_25C
set port_switching 0.0
set scene [sta::cmd_scene]
foreach port $clock_ports {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set density [lindex [get_property [sta::find_pin $port] activity] 0]
  set port_switching [expr {$port_switching + 0.5 * [$net capacitance $scene max] * $supply * $supply * $density}]
}
dict set summary port_clock_switching_w $port_switching

# POWER OF EVERY CELL
set table [open $build/instances.tsv w]
puts $table [join {instance master kind clock_tree internal_w switching_w leakage_w loads drivers} "\t"]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set loads {}
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [unescaped [[$load getInst] getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend loads "port:[$bterm getName]"
      }
    } else {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend drivers [unescaped [[$driver getInst] getName]]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend drivers "port:[$bterm getName]"
      }
    }
  }
  lassign [sta::instance_power [get_cells $name] $scene] internal switching leakage
  puts $table [join [list [unescaped $name] [[$inst getMaster] getName] [instance_kind $inst] \
                         [dict exists $tree_cells $name] $internal $switching $leakage \
                         [join [lsort -unique $loads] " "] [join [lsort -unique $drivers] " "]] "\t"]
}
close $table

# DESIGN TOTAL
lassign [sta::design_power $scene] internal switching leakage total
dict set summary design_internal_w $internal
dict set summary design_switching_w $switching
dict set summary design_leakage_w $leakage
dict set summary design_total_w $total
dict set summary database $odb
dict set summary seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set output [open $build/summary.tsv w]
dict for {key value} $summary {
  puts $output "$key\t$value"
}
close $output
puts "power by unit: tables in $build"
