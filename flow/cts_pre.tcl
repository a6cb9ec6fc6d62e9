# Clock wires on M5
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of the registers, so
# their clock pins are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Scan-enable tree
# scan_en is a constant in both modes, so placement left it as one net from the port to the
# 12,043 SE and clock-gate test inputs (147 ns of slew, 14.6 pF against a limit of 92 fF).
# With the constant lifted for this step, repair_design buffers it like any other net.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set scan_enable [[ord::get_db_block] findNet scan_en]
puts "cts_pre: scan_en drives [llength [$scan_enable getITerms]] pins before repair"
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "cts_pre: scan_en drives [llength [$scan_enable getITerms]] pins after repair"
