# Sessions of the insertion trace: clk's path to one sink at SS, on placement estimates or on extracted wires

source flow/settings.tcl

set side [setting TRACE_SIDE ""]
set layout [setting TRACE_LAYOUT ""]
set spef [setting TRACE_SPEF ""]
set out_dir [setting TRACE_DIR $build_dir/checks/insertion_trace]
set sink_name [setting TRACE_SINK ""]
# Another clock wire setting for the estimate, as set_wire_rc -clock takes it
set clock_wire_rc [setting TRACE_CLOCK_WIRE_RC "-layer $clock_wire_layer"]
set clock_routing_layers [setting TRACE_CLOCK_LAYERS $clock_layers]
file mkdir $out_dir

proc need_file {path} {
    if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
        error "cannot read '$path'"
    }
    return $path
}

# Late rising arrival and slew at SS, or "" where no clock reaches the pin.
# The session has one corner and the tree no inversion, so the pin's
# properties are clk's rising edge at SS.
proc late_rise {pin} {
    # OpenROAD keeps a port's arrival on its pin alone
    if {[catch {get_property $pin arrival_max_rise} arrival]} {
        set arrival [get_property [sta::get_port_pin $pin] arrival_max_rise]
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return $arrival
}

proc rise_slew {pin} {
    return [get_property $pin slew_max_rise]
}

# The input of a tree cell that carries the clock: a buffer's A, a gate's CLK
proc clock_input {inst} {
    set found [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $found] > 1} {
        set found [lmap pin $found { expr {[get_property $pin is_clock] ? $pin : [continue]} }]
    }
    if {[llength $found] != 1 || [late_rise [lindex $found 0]] eq ""} {
        error "no single clock input on [get_full_name $inst]"
    }
    return [lindex $found 0]
}

# Layout and slow corner
if {$side ni {estimate routed}} {
    error "TRACE_SIDE must be estimate or routed, not '$side'"
}
define_corners SS
foreach lib $slow_libs {
    read_liberty -corner SS [need_file $lib]
}
switch [file extension $layout] {
    .odb {
        read_db [need_file $layout]
    }
    .def {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def [need_file $layout]
    }
    default {
        error "TRACE_LAYOUT '$layout' is neither an .odb nor a .def"
    }
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Parasitics: the clock tree stage's own estimate, or the extraction
if {$side eq "estimate"} {
    set_wire_rc -clock {*}$clock_wire_rc
    set_routing_layers -signal $signal_layers -clock $clock_routing_layers
    estimate_parasitics -placement -spef_file $out_dir/estimate.spef
} else {
    read_spef [need_file $spef]
}

# Sinks: flop and SRAM clock pins, clock gates left out
set latest ""
set sinks 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [late_rise $pin]
    if {$arrival eq ""} continue
    incr sinks
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}
if {$sinks == 0} {
    error "no clk sinks with an arrival"
}
puts [format "clk sinks at SS: %d, latest %.1f ps at %s" $sinks $latest $latest_pin]
if {$sink_name eq ""} {
    set sink_name $latest_pin
}
set sink [get_pins -quiet $sink_name]
if {$sink eq ""} {
    error "no pin $sink_name in $layout"
}

# Stages from the sink back to the clock port
set stages {}
set pin $sink
while {[llength $stages] < 64} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
        set driver [lindex $drivers 0]
        set inst [get_cells -of_objects $driver]
        set input [clock_input $inst]
        set cell [get_property $inst ref_name]
    } else {
        set driver [get_ports -quiet -of_objects $net]
        if {[llength $driver] != 1} {
            error "[get_full_name $net] has no single driver"
        }
        set input ""
        set cell port
    }
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set stage [list [get_full_name $net] [get_full_name $driver] $cell $fanout \
        [expr {$input eq "" ? "" : [late_rise $input]}] [expr {$input eq "" ? "" : [rise_slew $input]}] \
        [late_rise $driver] [get_full_name $pin] [late_rise $pin] [rise_slew $pin]]
    set stages [linsert $stages 0 $stage]
    if {$input eq ""} break
    set pin $input
}
if {$input ne ""} {
    error "no clock port within 64 nets of $sink_name"
}

set table [open $out_dir/$side.tsv w]
puts $table [join {net driver cell fanout input_arrival input_slew output_arrival load load_arrival load_slew} "\t"]
foreach stage $stages {
    puts $table [join $stage "\t"]
}
close $table
puts "clk path at SS to $sink_name: [llength $stages] nets, [format %.1f [late_rise $sink]] ps, written to $out_dir/$side.tsv"
