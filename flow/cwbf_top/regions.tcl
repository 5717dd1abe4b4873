# CLOCK DOMAINS
# A register or a functional clock gate belongs to the clock source that its clock pin reaches through
# buffers and clock gates: a gate of the top's own taps or the hclk port. Before the trees are built each clock pin sits on a gate's output
# or on the port's net, so the walk is short.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_source {iterm sources} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $sources [$bterm getName]]} {
        return [dict get $sources [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $sources [$inst getName]]} {
      return [dict get $sources [$inst getName]]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc register_domains {block sources} {
  set domains [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [dict exists $sources [$inst getName]]} {
      continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin == ""} {
      error "register [$inst getName] has no clock pin"
    }
    set domain [clock_source $clock_pin $sources]
    set gate [string match sg13g2_*lgcp* [$master getName]]
    if {$domain == "" && $gate} {
      # a divider gate on the trunk
      continue
    }
    if {$domain == ""} {
      error "register [$inst getName]: its clock reaches no known source"
    }
    dict set domains [$inst getName] $domain
  }
  return $domains
}

# LOGIC BY NEAREST CAPTURE
# Each logic cell joins the domain of the nearest register in its fanout,
# found backward from all registers' inputs at once, so that an adder stays
# with the register it feeds. Clock nets, the reset, scan and test nets and
# other nets of wide fanout carry no label.
proc label_logic {block domains fanout_limit} {
  set labels $domains
  set frontier [dict keys $domains]
  while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
      set label [dict get $labels $name]
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || ![$iterm isInputSignal] || [$iterm isClocked] ||
            [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
          continue
        }
        set driver [driver_of $net]
        if {$driver == ""} {
          continue
        }
        set inst [$driver getInst]
        set other_name [$inst getName]
        if {[dict exists $labels $other_name] || [[$inst getMaster] isBlock] ||
            [[$inst getMaster] isSequential]} {
          continue
        }
        dict set labels $other_name $label
        lappend next $other_name
      }
    }
    set frontier $next
  }
  return $labels
}

proc domain_areas {block labels} {
  set areas [dict create]
  dict for {name label} $labels {
    set master [[$block findInst $name] getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[dict exists $areas $label]} {
      set area [expr {$area + [dict get $areas $label]}]
    }
    dict set areas $label $area
  }
  return $areas
}

# FENCES
# Each domain is fenced for global placement only. The fences are taken off
# after the first legalization, so that tree, repair and ECO cells, which join
# no group, are still placed beside the logic they serve.
proc fence_domain {block name box insts} {
  set region [odb::dbRegion_create $block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst [$block findInst $inst]
  }
  return $region
}

proc remove_fences {block} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
