# Clock-domain crossings between clk and pclk, common to every mode
#
# The two clocks are asynchronous. Each crossing is bounded to one period of the
# capturing clock and has no hold check. Clock groups and full false paths are not
# used, because they would leave the crossings without any bound. Registers are
# found by name, not by clock, so that the same lists serve every mode. In shift
# the tester captures each clock in a cycle of its own, so the crossings carry no
# hold check there either.

proc registers_named {pattern} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}

# Only the D pins: a scan flop's SI is also a data pin, and the scan path into a
# synchronizer comes from its own clock, which needs its ordinary checks.
proc data_pins_named {pattern} {
    set found {}
    foreach pin [all_registers -data_pins] {
        set name [get_full_name $pin]
        if {[string match $pattern $name] && [string match */D $name]} { lappend found $pin }
    }
    if {![llength $found]} { error "no register data pin matches $pattern" }
    return $found
}

set core_bound [get_property [get_clocks clk] period]
set apb_bound [get_property [get_clocks pclk] period]

# Handshakes
#
# Every request and acknowledge enters the other domain at the first stage
# (sync_meta) of a sync_2ff, so the clock at the start of a path tells its way.
set synchronizer_inputs [data_pins_named *sync_meta*]
# APB to core synchronizers: bound the wires to one core period.
set_max_delay -ignore_clock_latency $core_bound -from [get_clocks pclk] -to $synchronizer_inputs
# No hold check into a synchronizer, whose input is asynchronous
set_false_path -hold -from [get_clocks pclk] -to $synchronizer_inputs
# Core to APB synchronizers: bound the wires to one APB period.
set_max_delay -ignore_clock_latency $apb_bound -from [get_clocks clk] -to $synchronizer_inputs
# No hold check into a synchronizer, whose input is asynchronous
set_false_path -hold -from [get_clocks clk] -to $synchronizer_inputs

# Committed configuration
#
# The APB side holds the committed set still while the synchronized request is
# high, and the core loads it only then, two stages after the request rose.
set committed_config [registers_named *committed*]
# Quasi-static set read by the core: bound the wires to one core period.
set_max_delay -ignore_clock_latency $core_bound -from $committed_config -to [get_clocks clk]
# No hold check on the quasi-static committed set
set_false_path -hold -from $committed_config -to [get_clocks clk]

# Status snapshot
#
# The core loads the snapshot on the edge that raises the status request and
# holds it until the synchronized acknowledge returns. The APB side loads it two
# synchronizer stages after the request, so one APB period bounds its wires.
set status_snapshot [registers_named *status_snapshot*]
# Quasi-static snapshot read by the APB side: bound the wires to one APB period.
set_max_delay -ignore_clock_latency $apb_bound -from $status_snapshot -to [get_clocks pclk]
# No hold check on the quasi-static snapshot
set_false_path -hold -from $status_snapshot -to [get_clocks pclk]
