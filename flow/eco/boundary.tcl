# registers that drive an output port through buffers and inverters alone;
# the ECO adds no load on their outputs, so the partition's output timing
# stays as released
proc output_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set registers [$driver getName] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $registers
}
