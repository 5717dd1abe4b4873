# Synthesis of the top: the flow's own script, with one change.
#
# The carry units of the adders in the units named by CWBF_CUT_UNITS (the
# CLK-domain arithmetic whose paths bind at the slow corner) are mapped to
# Kogge-Stone trees with a cut buffer after each prefix node
# (lcu_cut.v), so that ABC keeps them log-deep. Two of the flow's commands
# are wrapped for it:
# - synth, before its fine stage: those units' adders and multipliers are
#   mapped to gates, their carry units ($lcu) to cut trees. The other
#   arithmetic keeps the flow's own map.
# - abc: cut buffers with a constant input are taken out first, one prefix
#   level a round, so that constants reach the logic behind them.
# Every cut buffer left is removed by the floorplan stage with the other
# buffers of the synthesized netlist.

yosys -import

set ::cwbf_synth_dir [file dirname [file normalize [info script]]]

# Selection of the arithmetic to cut: every adder ($alu) and multiplier
# ($macc, whose final add becomes an $alu) whose source is one of the named
# units' files.
proc cwbf_cut_selection {} {
  set sel {}
  foreach unit $::env(CWBF_CUT_UNITS) {
    lappend sel "a:src=*$unit.sv:*"
    if {[llength $sel] > 1} { lappend sel %u }
  }
  lappend sel {t:$alu} {t:$macc} %u {t:$macc_v2} %u %i
  return $sel
}

proc cwbf_cut_carries {} {
  set sel [cwbf_cut_selection]
  log "cwbf: cutting the carry units of [join $sel { }]"
  select -assert-none {t:$lcu}
  select -assert-min 1 {*}$sel
  tee -o $::env(REPORTS_DIR)/synth_cut_adders.txt select -list {*}$sel
  # techmap maps the cells it makes too, so the carry units come out as cut
  # trees ahead of the stock Brent-Kung map
  techmap -map +/techmap.v -map $::cwbf_synth_dir/lcu_cut.v {*}$sel
  select -assert-none {t:$lcu}
  select -assert-min 1 c:*cwbf_cut_*
}

proc cwbf_drop_constant_cuts {} {
  # one prefix level a round; 64-bit adders have six
  for {set round 0} {$round < 8} {incr round} {
    techmap -map $::cwbf_synth_dir/cut_const.v c:*cwbf_cut_*
    opt_expr
    opt_clean
  }
  tee -o $::env(REPORTS_DIR)/synth_cut_buffers.txt select -count c:*cwbf_cut_*
}

rename synth cwbf_yosys_synth
proc synth {args} {
  if {[lsearch -exact $args "fine:"] >= 0} {
    cwbf_cut_carries
  }
  cwbf_yosys_synth {*}$args
}

rename abc cwbf_yosys_abc
proc abc {args} {
  cwbf_drop_constant_cuts
  cwbf_yosys_abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
