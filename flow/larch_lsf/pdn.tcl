# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# spine cells: M1 and M2 rails and M5 straps; M7 joins the stripes' M6 pins, M8 and M9 carry the mesh
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.128} -pitch {10.8} -offset {1.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {0.4} -pitch {20.0} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {0.4} -pitch {20.0} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# the kit's V6 spacing needs a wider cut pitch than pdngen's default
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
# the kit's V8 spacing needs a wider cut pitch than pdngen's default
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# stripes: their M6 supply pins meet the top's M7 straps
define_pdn_grid -name {stripes} -voltage_domains {CORE} -macro -cells {lsf_stripe} -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {stripes} -layers {M6 M7} -cut_pitch {0.078 0.078}
