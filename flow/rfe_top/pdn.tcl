add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and strip straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# whole-die straps over the slices and banks
# M6 is the only horizontal signal layer over a table bank, so its straps
# are half as dense as M7's to leave the crossbar's nets room to cross the
# banks (599 M6 overflows above bank 2 with both at 5.4 um, run t38)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M5 M6}

# pdngen stacks V6 cuts closer than the V6 spacing rule, so their pitch is set
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# mesh for the bumps
# M8 and M9 carry no signals, so they take the widest straps that the grid
# builder allows, nearly edge to edge. in trials on the floorplan of run t20
# the drop at the slices was 4.0% with 1.6 um straps every 20 and 25 um,
# 3.0% with 2 um straps every 10 and 12.5 um, and 2.1% with these and M7
# straps twice as dense
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.0
add_pdn_connect -grid top -layers {M7 M8}

# the default V8 arrays break the wire checks of the GDS, so their pitch is set
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# table banks
# their M4 rails take V4 from the strip straps. the halo keeps the rails of
# the rows off the pin edge
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 R180 MX MY} -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid bank -layers {M4 M5}

# slices
# their M5 supply pins take V5 from the M6 straps above them
define_pdn_grid -name slice -voltage_domains CORE -macro -cells rfe_slice \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid slice -layers {M5 M6}
