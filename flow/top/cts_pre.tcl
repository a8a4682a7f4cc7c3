# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and above, so it
# is estimated on M5 (19 ohm/um) to avoid an oversized tree.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the 14 SRAMs on a macro tree of their own, clocked well ahead of
# the registers that drive their pins. Their clock pins leave the clock net for the build and
# are hung on the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] eq "mac_tile"} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net."
