# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# scan_replace crashes on this kit, so each DFFHQNx<n> is rebuilt by odb as
# the SDFHx<n> of the same drive and Vt, under its own name. SI waits on the
# tie cell until the chains are stitched.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
            dict incr plain $master_name
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH"

# The placer's repair keeps off the tie net, whose loads move to the chains later
$tie_net setDoNotTouch 1

# Any other register cell stops the flow, as scan is full
if {[dict size $plain]} {
    error "registers without a scan twin: $plain"
}
