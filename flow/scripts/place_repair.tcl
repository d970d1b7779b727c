# ============================================================================
# place_repair.tcl
# Long-wire buffering and setup repair of the placed design
# ============================================================================

# Wires between the strips run for millimetres through the south strip and
# the channels, so they are cut into lengths of MAX_WIRE_LENGTH before setup
# is repaired. Repair keeps the placement stage's setup margin in hand, so
# that no endpoint looks better here than at extracted sign-off. Detailed
# placement legalizes the new cells next.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100

# Port buffers
# Repair can take away the buffer that port buffering put on an input and
# wire the port straight to a register's scan data pin. Where
# PORT_BUFFER_CELL is set, every input that is not a clock gets a buffer
# again where it has none, and the buffer is kept from later repair.
if {[env_var_exists_and_non_empty PORT_BUFFER_CELL]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==input"]
    if {[llength $loads] == 0} {
      continue
    }
    set logic 0
    foreach load $loads {
      if {![get_property [get_property [get_cells -of_objects $load] liberty_cell] is_buffer]} {
        set logic 1
      }
    }
    if {!$logic} {
      # With PORT_BUFFER_HOLD the net from the port to its buffers is kept
      # from later repair, which can otherwise take the buffer out and leave
      # the port on logic (core_rst_n in release 2.1's trials).
      if {[env_var_exists_and_non_empty PORT_BUFFER_HOLD]} {
        set_dont_touch [get_nets -of_objects $port]
      }
      continue
    }
    set stem [string trim [regsub -all {[][]+} $name _] _]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects $port] \
      -buffer_name ${stem}_buffer -net_name ${stem}_buffered]
    set_dont_touch $buffer
    puts "Port $name buffered by [get_full_name $buffer]"
  }
}
