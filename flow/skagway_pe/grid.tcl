# Top grid

# Rails on M1 and M2, straps on M5 and M6, M7 straps every 5.4 um, mesh on M8 and M9 with the block pins on M9
# The first routed top dropped 4.8% on VDD and 3.2% on VSS, against 1.5%, worst at the register-file SRAMs, with M7
# and the mesh at a 21.6 um pitch and the SRAMs reached over the core's M5 straps alone. A static analysis of the
# placed top over the variants (runs/top-release-1.rst) gave 0.84% and 0.89% with M7 at 5.4 um, the mesh at 10.8 um
# and 2 um wide, and M5 straps every 0.54 um over each SRAM.
# Fed from the supply bumps alone, that mesh dropped 1.82% on VDD (runs/ir-sources.rst). The deck allows M8 and M9
# straps 2 um wide at most, 1 um apart, so the mesh is denser instead: 1.6 um straps every 5.4 um for each net.
# pdngen joins only layers that cross, and with M6 and M8 both horizontal the M7 straps carry the vias from M6 to M8.
set mesh_pitch 5.4
set mesh_width 1.6
set strap_pitch 5.4
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 2.7
# Offset M9 by a quarter pitch, so that each bump column stands midway between a VDD and a VSS strap.
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 1.35
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the V6 cuts 78 nm and the V8 cuts 114 nm apart, because pdngen's default arrays break the deck's cut spacing there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks fed on their M6 pins from the M7 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells pe_dir_bank
# Space the V6 cuts on the bank pins as on the core straps.
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins on M4, joined to M5 straps every 0.54 um over each SRAM, which meet the core's M6 straps
# Over the core's M5 straps alone, each SRAM's current entered at one or two straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.4
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
