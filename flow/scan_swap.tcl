# Scan flop swap, run on the floorplan before placement

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every register must have a scan twin. SDFH has no reset pins, so an
# asynchronous flop or a latch here means the netlist is not the one the flow
# was written for.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![regexp {^(DFFHQNx[123]|SDFHx[1-4])_} $master_name]} {
        error "scan swap: $master_name ([$inst getName]) has no scan twin"
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour in the libraries"
    }

    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm QN] getNet]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    if {$output_net ne "NULL"} {
        [$scan_flop findITerm QN] connect $output_net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

# SI stays open until the chains are stitched after global placement.
global_connect
puts "scan swap: $swapped flops now scan flops"
