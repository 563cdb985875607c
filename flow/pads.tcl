# Pad lookups

# Find the net on the core side of the pad at a port
proc pad_core_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    foreach pin {p2c c2p} {
      set core_side [[$iterm getInst] findITerm $pin]
      if {$core_side ne "NULL"} {
        return [$core_side getNet]
      }
    }
  }
  utl::error FLW 910 "No pad joins port $port to the core."
}
