# Scan input split
# A chain link from a free register to a gated one, or across leaf buffers, misses hold by up
# to 35 ps at the fast corner, because the 5% clock derate falls on the uncommon part of two
# 300 ps branches. Where the scan input shares its net with functional loads whose setup is
# tight, hold repair will not pad the net, so each such scan input gets a buffer of its own
# first, which repair can then lengthen.
set split_buffer [lindex [get_lib_cells HB1xp67_ASAP7_75t_L] 0]
set split 0
foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= 0} {
        continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 2} {
        continue
    }
    incr split
    insert_buffer -buffer_cell $split_buffer -load_pins $pin \
        -buffer_name scan_split_$split -net_name scan_split_net_$split
}
puts "cts_scan_split: $split scan inputs given a buffer of their own"

# Macro input split
# The SRAMs' clock pins hang on leaves of the ungated clock, while much of the data that they
# take comes from registers on gated branches, and a write bus reaches several banks on one
# net. Hold repair then stalled at -13.7 ps on such a net (cache bank 4, wd_in[42]) because a
# buffer at its driver would slow the other banks' setup. Each macro input that misses hold
# on a shared net gets a buffer of its own, as the scan inputs do.
# Repair pads up to the hold margin, so an input inside the margin is split too: in run 09,
# judged at zero, wd_in[12] of cache bank 4 stalled hold repair at -9.2 ps.
set split_macro 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] <= 2} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || $slack >= $::env(HOLD_SLACK_MARGIN)} {
            continue
        }
        incr split_macro
        insert_buffer -buffer_cell $split_buffer -load_pins $pin \
            -buffer_name macro_split_$split_macro -net_name macro_split_net_$split_macro
    }
}
puts "cts_scan_split: $split_macro macro inputs given a buffer of their own"
