# Tile grid: Metal1 rails, Metal4 and Metal5 straps. The Metal5 straps are the
# tile's supply pins, which the top reaches from TopMetal1.
set width $::env(PDN_STRAP_WIDTH)
set pitch $::env(PDN_STRAP_PITCH)
set offset $::env(PDN_STRAP_OFFSET)

# VDD and VSS straps alternate at half the pitch, as the pin placer assumes
set spacing [expr {$pitch / 2.0 - $width}]

define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $width -pitch $pitch -spacing $spacing -offset $offset
add_pdn_stripe -grid tile -layer Metal5 -width $width -pitch $pitch -spacing $spacing -offset $offset
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
