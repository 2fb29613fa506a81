# Interim bank abstract

# Read the bank at one corner only, since several corners in one session give every view the slow clock-to-output
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
suppress_message STA 1212
foreach flavor {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor $process]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(BANK_DATABASE)

# Read the bank's own constraints without its port drivers
# write_timing_model would otherwise count the clock port's driver into every arc.
set source [open constraints/pe_dir_bank/func.sdc]
set constraints [read $source]
close $source
set undriven [file join $::env(OUT_DIR) pe_dir_bank_undriven.sdc]
set sink [open $undriven w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sink $line
    }
}
close $sink
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $undriven
estimate_parasitics -placement

# Write the timing view, and the LEF once
write_timing_model -library_name pe_dir_bank_$corner $::env(OUT_DIR)/pe_dir_bank_$corner.lib
puts "bank abstract: wrote pe_dir_bank_$corner.lib from $::env(BANK_DATABASE)"
if {$corner eq "slow"} {
    write_abstract_lef $::env(OUT_DIR)/pe_dir_bank.lef
    puts "bank abstract: wrote pe_dir_bank.lef"
}
