# Hand-off views of the final layout, one step a session

source flow/settings.tcl

set layout [setting VIEWS_DB $build_dir/final/$design.def]
set views_dir [setting VIEWS_DIR $build_dir/views]
set step [setting VIEW_STEP abstract]
file mkdir $views_dir

# Libraries of one corner only. With several corners loaded, every timing
# model would get the slow corner's clock to output.
set corner [expr {$step eq "abstract" ? "SS" : $step}]
if {$corner ni {SS FF}} {
    error "unknown view step $step"
}
foreach lib $slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {![file readable $lib]} {
        error "missing library $lib"
    }
    read_liberty $lib
}

# Layout
if {![file readable $layout]} {
    error "cannot read $layout"
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1

if {$step eq "abstract"} {
    read_sdc $sdc_file

    # Cells without function (taps, fill, decap) stay out of the netlist.
    set physical_only {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical_only [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $views_dir/$design.v
    write_sdc $views_dir/$design.sdc
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "Views: $views_dir/$design.lef, $design.v and $design.sdc from $layout"
    exit
}

# The timing model is read without the port drivers, because write_timing_model
# would count the driving cell of the clock port into every arc.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Parasitics of the corner, from the one set of extraction rules that ASAP7
# has for all corners. A placed layout gets estimates, which serve only to try
# the views out.
set spef $views_dir/${design}_$corner.spef
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
} elseif {[setting VIEWS_ALLOW_PLACED 0]} {
    puts "Views: $layout is not routed, so the parasitics are placement estimates"
    estimate_parasitics -placement -spef_file $spef
} else {
    error "$layout is not routed (VIEWS_ALLOW_PLACED=1 takes placement estimates)"
}
read_spef $spef

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "Views: $views_dir/${design}_$corner.lib and ${design}_$corner.spef from $layout"
