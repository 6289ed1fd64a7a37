# Release 1.1: pending replay requests also clear when the pilot count falls under 4

set replay u_core.u_timing.u_replay
set loop u_core.u_timing.u_loop
set bindings [dict create \
    write_back $loop.step_later\[9\] mode0 $loop.mode\[0\] mode1 $loop.mode\[1\] \
    pilot2 $loop.row\[21\] pilot3 $loop.row\[22\] pilot4 $loop.row\[23\]]

# live_data and its inputs
set pending_pins {}
for {set channel 0} {$channel < 16} {incr channel} {
    lappend pending_pins [[register $replay.pending\[$channel\]] findITerm D]
}
set live_data [net_between [list $loop.mode\[0\] $loop.mode\[1\] $loop.step_later\[9\]] $pending_pins 6]
expect_function $live_data $bindings {$write_back && !(!$mode1 && $mode0)}

set live_gate [[driver_of $live_data] getInst]
if {[[$live_gate getMaster] getName] ne "sg13g2_nor2_1"} {
    utl::error ECO 50 "live_data comes from [[$live_gate getMaster] getName], not a nor2"
}
set not_write_back [pin_net $live_gate A]
set searching [pin_net $live_gate B]
expect_function $not_write_back $bindings {!$write_back}
expect_function $searching $bindings {!$mode1 && $mode0}

# New clear
# The pending-clear terms take write_back && (mode != SEARCH || pilot[4:2] == 0)
# in place of live_data, built from live_data's own inputs and the pilot bits
# of the loop's row.
set pilot_high [eco_cell sg13g2_or3_1 pilot_high]
set pilot_high_net [eco_net pilot_high]
foreach pin {A B C} bit {21 22 23} {
    attach $pilot_high $pin [pin_net [register $loop.row\[$bit\]] Q]
}
attach $pilot_high X $pilot_high_net

set clear [eco_cell sg13g2_a21oi_1 pending_clear]
set clear_net [eco_net pending_clear]
attach $clear A1 $searching
attach $clear A2 $pilot_high_net
attach $clear B1 $not_write_back
attach $clear Y $clear_net
expect_function $clear_net $bindings {$write_back && (!(!$mode1 && $mode0) || !($pilot2 || $pilot3 || $pilot4))}

# Loads that reach the pending registers alone move to the new clear
# live_data keeps its load in the engine's dropped term, which must not change.
set pending_ends [lmap pin $pending_pins {string cat [register_name [$pin getInst]] /D}]
set moved 0
foreach iterm [$live_data getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $clear} {
        continue
    }
    set others {}
    foreach end [fanout_ends $iterm 8] {
        if {$end ni $pending_ends} {
            lappend others $end
        }
    }
    if {$others eq {}} {
        $iterm disconnect
        $iterm connect $clear_net
        incr moved
    } else {
        utl::info ECO 51 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] stays on live_data for $others"
    }
}
utl::info ECO 52 "$moved loads of live_data moved to [$clear_net getName]"
