# Top grid: Metal1 rails, TopMetal1 and TopMetal2 straps and ring. The tiles
# are joined from TopMetal1 to their Metal5 strap pins, and each SRAM gets
# Metal5 straps across its Metal4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# VDD and VSS straps alternate at half the pitch. TopMetal2 lines wider than
# 5 um must keep 5 um apart where they run side by side (TM2.bR), which the
# ring's spacing and the straps' half pitch both keep.
set width $::env(PDN_STRAP_WIDTH)
set pitch $::env(PDN_STRAP_PITCH)
set offset $::env(PDN_STRAP_OFFSET)
set spacing [expr {$pitch / 2.0 - $width}]

define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.0
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $width -pitch $pitch -spacing $spacing \
  -offset $offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width $width -pitch $pitch -spacing $spacing \
  -offset $offset -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Tiles: their Metal5 pins meet the TopMetal1 straps that cross them
define_pdn_grid -name tiles -macro -cells corr_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across the Metal4 supply pins, which run the macro's
# full height (VSS!) or its lower third (VDD!) and upper two thirds (VDDARRAY!)
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 3.0 -pitch 20.0 -spacing 7.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
