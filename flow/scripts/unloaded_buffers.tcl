# ============================================================================
# unloaded_buffers.tcl
# Clock tree buffers left without loads taken out
# ============================================================================

# The gate tap step moves a buffer's last loads to an earlier net, and a tap
# step after the leaf padding can move a padded leaf away from its pad, so
# both leave repeaters that toggle and drive nothing (15 in release 2.1's
# routed top). remove_unloaded_buffers takes out each such buffer or
# inverter of the tree with its output net, and then its driver if that is
# left without loads in turn. Spare cells, dont_touch cells and nets, and
# the buffers on a port's net are never touched. The nets that lose a load
# are left in ::unloaded_changed_nets, since on a routed design their wires
# keep a branch to the pin that is gone and must be routed again.

set ::unloaded_changed_nets {}

proc unloaded_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# A combinational cell with one signal input and one output is a buffer,
# an inverter or a delay cell. It belongs to the tree when either of its
# nets is a clock net.
proc unloaded_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^spare_[0-9]+_} [string map {\\ ""} [$inst getName]]]} {
    return 0
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return 0
  }
  set clock 0
  foreach iterm [concat $inputs $outputs] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      return 0
    }
    if {[$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  return $clock
}

proc unloaded_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc unloaded_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ============================================================================
# Removal
# ============================================================================

proc remove_unloaded_buffers {step} {
  set block [ord::get_db_block]
  set queue {}
  foreach inst [$block getInsts] {
    if {[unloaded_candidate $inst]} {
      lappend queue $inst
    }
  }

  set removed 0
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [unloaded_output $inst]
    set net [$output getNet]
    if {$net ne "NULL" && [unloaded_loads $net] > 0} {
      continue
    }

    set source ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [$iterm getNet]
      }
    }
    puts "Unloaded buffers: [$inst getName] ([[$inst getMaster] getName]) removed after the $step"
    odb::dbInst_destroy $inst
    set queue [lsearch -all -inline -exact -not $queue $inst]
    if {$net ne "NULL"} {
      set ::unloaded_changed_nets [lsearch -all -inline -exact -not $::unloaded_changed_nets $net]
      odb::dbNet_destroy $net
    }
    incr removed

    # The driver of the input net is looked at again, now that it has one
    # load fewer.
    if {$source ne ""} {
      lappend ::unloaded_changed_nets $source
      set driver [unloaded_driver $source]
      if {$driver ne "" && [unloaded_candidate $driver]} {
        lappend queue $driver
      }
    }
  }
  utl::info FLW 301 "$removed clock tree buffers without loads removed after the $step."
  return $removed
}
