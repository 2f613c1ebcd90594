# CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps every 2.7 um, M6 and M7 straps every 5.4 um, and a mesh on M8 and
# M9 that takes about 30% of each layer per rail. Wide M8 and M9 wires need 1 um of spacing, so the
# mesh cannot take much more.
# Each M6 strap runs under the M8 strap of its rail, so that M7 joins the two with stacked vias.
# With the M6 pair side by side, the VDD current ran 2.8 um along every M7 strap between them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.224 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps over each macro reach its M4 supply pins. They stand four times as dense as in the core,
# since a register-file slice is only 8.4 um wide and drew its current through two straps a rail.
# The grid's halo stays under half the 0.96 um between stacked tag SRAMs: with the placement halo of
# 2 um, the upper macro's grid cut the lower one's straps short and left its top two rails unjoined.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0.4
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
