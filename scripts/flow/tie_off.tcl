# Remove a net that only a constant drives, once nothing reads it: its tie
# cells, and the buffers and inverters between a tie cell and it, which
# synthesis puts in where one tie net feeds several ports (the engine's
# scan_out[20] to [22] through a BUFx2 each). A buffer left so drove a net
# that kept the port's name, and the written netlist joined that net to the
# port beside the chain's end (run engine_route_18: sign-off's structure
# check read three scan outputs with two drivers).
proc tie_off_free_net { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^TIE} $master] } {
      odb::dbInst_destroy $inst
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if { $input != "NULL" } {
        lappend inputs $input
      }
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    tie_off_free_net $input
  }
}
