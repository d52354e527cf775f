add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# mesh and strips
# The mesh is 1.6 um straps on M8 and M9, one pair every 8 um, so that every 16 um bump pad
# covers two straps of its own rail on M9. The strips' rails reach it through M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias from M5 to M8 take a cut pitch of 0.078 um, since default arrays break the
# V6 spacing, and at most 8 rows, so that each M6 landing pad stays under the 0.64 um
# maximum M6 width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
# default via arrays between M8 and M9 break the cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply
# M7 straps over each partition join its M6 supply pins to the M8 mesh.
define_pdn_grid -name partition -macro -cells dtl_partition -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 3.456 -pitch 8.0 -offset 2.0
# default via arrays between M6 and M7 break the cut spacing
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen
