# SRAM clock pins taken off the tree

# The tree is built for the registers alone. Each SRAM clock pin is joined again after the tree, at a tap that
# brings it the clock ahead of the registers, since the tree builder would balance it with them.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
