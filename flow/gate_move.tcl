# Clock gates moved toward their enable drivers
# A clock gate sits upstream in the tree, so its clock arrives well before the registers' (153 ps
# against 360 ps for a register that launches its enable, run 14's tree database at SS), and its
# gating check has that much less time than a register's setup. Where the check misses, the gate
# is moved part of the way toward the cell that drives its enable: the enable's wire shortens, its
# slew and so the gate's setup time fall, and the gate's clock and its gated branch arrive later.
# The check gains about 85 ps per whole distance, and the later branch takes hold from the
# registers that feed it, which the hold repair must mend. Run 14's probe on its global-route
# database, with placement parasitics, moved buffer/low_gate/icg from -28.1 ps to +18.2 ps by half
# and +38.6 ps by three quarters, with the worst hold into the gated registers at FF at -51.5 and
# -78 ps. The gated registers of the input buffer's window are port registers, so the move is
# held to half: by three quarters, run 15's base put them 76.5 ps after the mean arrival at SS,
# over the port-skew bar of 49 ps.
# The cells left in place are held, so the legalizer moves only the gates.
proc gate_move_enable_driver {inst} {
  set net [[$inst findITerm ENA] getNet]
  if {$net eq "NULL"} {
    error "gate_move: [$inst getName] has no enable net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "gate_move: the enable net [$net getName] of [$inst getName] has no driving cell"
}

proc gate_move {limit {fraction 0.5}} {
  set block [ord::get_db_block]
  set moved {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set pin [get_pins [$inst getName]/ENA]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      error "gate_move: no setup slack at [$inst getName]/ENA ($slack)"
    }
    if {$slack >= $limit} {
      continue
    }
    set driver [gate_move_enable_driver $inst]
    lassign [$inst getLocation] gx gy
    lassign [$driver getLocation] dx dy
    set x [expr {round($gx + $fraction * ($dx - $gx))}]
    set y [expr {round($gy + $fraction * ($dy - $gy))}]
    puts [format "gate_move: %s (ENA slack %.1f ps) from (%.2f, %.2f) toward %s at (%.2f, %.2f)" \
      [$inst getName] $slack [expr {$gx / 1000.0}] [expr {$gy / 1000.0}] [$driver getName] \
      [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
    $inst setLocation $x $y
    lappend moved $inst
  }
  puts "gate_move: [llength $moved] of $gates clock gates moved"
  if {$gates == 0} {
    error "gate_move: no clock gate found"
  }
  if {[llength $moved] == 0} {
    return {}
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    lassign [$inst getLocation] x y
    puts [format "gate_move: %s legalized at (%.2f, %.2f)" [$inst getName] [expr {$x / 1000.0}] \
      [expr {$y / 1000.0}]]
  }
  return $moved
}

# Parasitics of the moved gates' nets
# A cell moved by odb keeps the extracted parasitics of its nets, and the timer keeps its delays
# (seen on the flow's gcd example for this kit: a moved inverter left the slack equal to the last
# digit). Each net of a moved gate is estimated from its pins' placement, and every delay is found
# again. The per-net estimate needs the estimator's set-up, which only a whole estimate makes, so
# the caller estimates all nets and reads its extraction back before this (reload).
proc gate_move_estimate {moved reload} {
  if {[llength $moved] == 0} {
    return
  }
  estimate_parasitics -placement
  uplevel #0 $reload
  est::set_parasitics_src placement
  set count 0
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      est::estimate_parasitic_net [get_nets [$net getName]]
      incr count
    }
  }
  sta::delays_invalid
  puts "gate_move: $count nets of the moved gates estimated from placement"
}
