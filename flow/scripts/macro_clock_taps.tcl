# ============================================================================
# macro_clock_taps.tcl
# SRAM clock pins moved up the tree for their read paths
# ============================================================================

# An SRAM's read data reach their capture registers 5.2 to 5.7 ns after the
# SRAM's clock at the slow corner, which leaves under 1 ns of a 6.666 ns
# period for the wire and the skew between the SRAM and the registers. The
# tree builder clocks the SRAMs of MACRO_TAP_MASTERS with their registers,
# so once the register tree is held to the top's skew share the read paths
# miss. Each clock pin of such an SRAM is joined instead to the input net of
# its leaf buffer, one level up the tree, or to the next net up where that
# one is full. The write side of the SRAM has over 5 ns in hand and gains
# hold from the earlier clock.
set block [ord::get_db_block]
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_TAP_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    set target $net
    for {set level 0} {$level < $::env(MACRO_TAP_LEVELS)} {incr level} {
      set driver ""
      foreach other [$target getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential]} {
        break
      }
      set input ""
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          set input [$other getNet]
        }
      }
      if {$input eq ""} {
        break
      }
      set target $input
      set loads 0
      foreach other [$target getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
      if {$loads < $fanout_limit} {
        break
      }
    }
    if {$target eq $net} {
      utl::error FLW 161 "No net up the tree for [$inst getName]/[[$iterm getMTerm] getName]."
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
    utl::info FLW 162 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$target getName]."
  }
}
if {$moved == 0} {
  utl::error FLW 163 "No clock pin of $::env(MACRO_TAP_MASTERS) found."
}
