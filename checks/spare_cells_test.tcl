# Copies of a layout with spare cells wired in, for the spare-cell check's test

source checks/layout_session.tcl

set block [load_layout [setting CHECK_DB ""]]
set out_dir [setting SPARE_TEST_DIR build/checks/spare_cells_test]
set group [setting SPARE_TEST_GROUP 2_1]
file mkdir $out_dir

# The flow keeps the spare cells untouchable, so each is released before an
# edit
proc spare_cell {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no $name in the layout"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc output_port {block name} {
    set net [odb::dbNet_create $block $name]
    [odb::dbBTerm_create $net $name] setIoType OUTPUT
    return $net
}

# The functional scan flop nearest the group's first spare flop, whose chain
# takes the spare flop just ahead of it and whose data input feeds the gates
set flop [spare_cell $block spare_${group}_dff0]
lassign [$flop getLocation] flop_x flop_y
set nearest ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set best $distance
    }
}
set data [[$nearest findITerm D] getNet]
puts "spare_${group}_dff0 goes ahead of [$nearest getName] in its chain, and [$data getName] feeds the gates"

# Wired as the list will mark them: the flop and an AND2
rewire $flop D $data
rewire $flop SE [[$nearest findITerm SE] getNet]
rewire $flop SI [[$nearest findITerm SI] getNet]
set chain [odb::dbNet_create $block spare_test_chain]
rewire $flop QN $chain
rewire $nearest SI $chain
set gate [spare_cell $block spare_${group}_and2]
set tie [[$gate findITerm B] getNet]
rewire $gate A $data
rewire $gate B $data
rewire $gate Y [output_port $block spare_test_and2]
write_db $out_dir/wired.odb
puts "wrote $out_dir/wired.odb"

# The AND2 with its B input still tied
rewire $gate B $tie
write_db $out_dir/tied_input.odb
puts "wrote $out_dir/tied_input.odb"
rewire $gate B $data

# An OR2 wired in as well
set extra [spare_cell $block spare_${group}_or2]
rewire $extra A $data
rewire $extra B $data
rewire $extra Y [output_port $block spare_test_or2]
write_db $out_dir/unmarked.odb
puts "wrote $out_dir/unmarked.odb"
