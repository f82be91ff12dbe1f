# supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cells: M1 and M2 rails, M5 straps, M6 straps as the stripe's supply pins for the top's M7
define_pdn_grid -name {stripe} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {stripe} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {stripe} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# The M5 straps stand 2.7 um apart. At 5.4 um the thin rails between them dropped 0.46% on VDD and
# 0.51% on VSS under the clock and hold buffers of the pin channels, over the stripe's 0.4%.
add_pdn_stripe -grid {stripe} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {stripe} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {stripe} -layers {M1 M2}
add_pdn_connect -grid {stripe} -layers {M2 M5}
add_pdn_connect -grid {stripe} -layers {M5 M6}

# macros: M5 straps 2.6 um apart cross their M4 supply pins, so that the 5 mW kernel macros
# stay inside the stripe's share of the drop
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.6} -offset {1.2}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
