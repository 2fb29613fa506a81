# Scan flop swap

source flow/scripts/open.tcl
open_stage grid/2_3_grid.odb

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}

# Replace each plain flop by the scan flop of the same drive and flavor
# The new instance takes the old one's name, so registers keep their RTL names.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavor]} continue
    set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Connect the new cells' supplies
global_connect

report_stage 2_4_scan
save_stage 2_4_scan
