# Gated branch balance
# The tree builder balances each clock gate's clock pin against the free registers, so the
# registers below a gate see the gate and its own subtree on top, 20 to 50 ps later at the
# slow corner. We add buffers ahead of every branch whose mean arrival is early (the free
# register tree at its root, a gate at its clock pin) until each is within a few ps of the
# latest branch. Sourced after the SDC with propagated clocks and placement parasitics.

set balance_tolerance 6e-12
set balance_buffer [lindex [get_lib_cells BUFx4_ASAP7_75t_L] 0]
set balance_root_buffer [lindex [get_lib_cells BUFx24_ASAP7_75t_L] 0]

# Latest clock arrival at a pin, slow corner
proc balance_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne "WC" || ![string match "*(clock prop)*" [$path tag]]} {
            continue
        }
        if {$latest eq "" || [$path arrival] > $latest} {
            set latest [$path arrival]
        }
    }
    $paths finish
    return $latest
}

# Branch of a register clock pin
# A branch is named by the pin where its delay goes: a gate's clock pin, or "free" for the
# register tree of the ungated registers.
proc balance_branch {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return free
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]/CLK
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return free
        }
        set net [$input getNet]
    }
    return free
}

proc balance_means {} {
    sta::find_timing_cmd 1
    set sums {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [balance_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set branch [balance_branch $pin]
        dict lappend sums $branch $arrival
    }
    set means {}
    dict for {branch arrivals} $sums {
        dict set means $branch [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $means
}

# Root of the free register tree
# The tree builder drives the free registers from one net named after the clock net with
# _regs added.
set free_net [[ord::get_db_block] findNet clk_regs]
if {$free_net eq "NULL"} {
    error "cts_balance: no register tree net clk_regs"
}

# The first round adds what the difference asks for, rounded down, and later rounds one buffer
# at a time, so that no branch passes the latest one and starts a chase.
set inserted 0
set means [balance_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= 4} {incr round} {
    set early 0
    set latest 0
    dict for {branch mean} $means {
        set delta [expr {$target - $mean}]
        set latest [expr {max($latest, $mean)}]
        if {$delta <= $balance_tolerance} {
            continue
        }
        incr early
        set count [expr {max(1, int($delta / 25e-12))}]
        if {$round > 1} {
            set count 1
        }
        for {set step 0} {$step < $count} {incr step} {
            incr inserted
            set name balance_buffer_$inserted
            if {$branch eq "free"} {
                insert_buffer -buffer_cell $balance_root_buffer -net clk_regs \
                    -buffer_name $name -net_name balance_net_$inserted
            } else {
                insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $branch] \
                    -buffer_name $name -net_name balance_net_$inserted
            }
        }
    }
    puts [format "cts_balance: round %d, %d branches, target %.1f ps, latest mean %.1f ps, %d early, %d buffers so far" \
        $round [dict size $means] [expr {$target * 1e12}] [expr {$latest * 1e12}] $early $inserted]
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
    set means [balance_means]
}

set values [dict values $means]
puts [format "cts_balance: branch means from %.1f to %.1f ps, free registers %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}] \
    [expr {[dict get $means free] * 1e12}]]

# New clock nets
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match balance_buffer_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setSigType CLOCK
            }
        }
    }
}
