# ============================================================================
# write_netlist.tcl
# Verilog netlist of a saved layout
# ============================================================================

# NETLIST_LAYOUT names a database (.odb) or a DEF. A DEF needs the LEFs in
# NETLIST_LEFS, technology first. The layout itself is never written back.
set layout $::env(NETLIST_LAYOUT)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]

# Pins moved to a port
# NETLIST_TIE_PINS holds pairs of a cell pin name and a port. Every instance
# pin of that name is moved to the port's net.
if {[info exists ::env(NETLIST_TIE_PINS)]} {
  foreach {pin port} $::env(NETLIST_TIE_PINS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 141 "Port $port has no net."
    }
    set net [$bterm getNet]
    set moved 0
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    if {$moved == 0} {
      utl::error FLW 142 "No instance has a pin $pin."
    }
    utl::info FLW 143 "Moved $moved $pin pins to $port."
  }
}

write_verilog $::env(NETLIST_FILE)

# Ports left out
# Each output in NETLIST_REMOVE_PORTS leaves the port list and is declared
# as a wire. This is done on the written text, because OpenROAD's writer
# keeps a port whose pins were removed from the database.
if {[info exists ::env(NETLIST_REMOVE_PORTS)] && $::env(NETLIST_REMOVE_PORTS) ne ""} {
  set channel [open $::env(NETLIST_FILE) r]
  set text [read $channel]
  close $channel

  set header {module\s+\S+\s*\(([^;]*)\);}
  if {![regexp -indices $header $text -> port_range]} {
    utl::error FLW 144 "No module header in $::env(NETLIST_FILE)."
  }
  set ports [lmap port [split [string range $text {*}$port_range] ","] {string trim $port}]
  foreach port $::env(NETLIST_REMOVE_PORTS) {
    set kept [lsearch -all -inline -exact -not $ports $port]
    set declaration [format {^(\s*)output(\s+\[[^\]]*\])?\s+%s;} $port]
    if {[llength $kept] == [llength $ports]
        || [regsub -line $declaration $text "\\1wire\\2 $port;" text] != 1} {
      utl::error FLW 145 "Output $port is not a port of the netlist."
    }
    set ports $kept
    utl::info FLW 146 "Removed port $port."
  }
  regexp -indices $header $text -> port_range
  set text [string replace $text {*}$port_range [join $ports ",\n    "]]

  set channel [open $::env(NETLIST_FILE) w]
  puts -nonewline $channel $text
  close $channel
}
