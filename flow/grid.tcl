# Core power grid: ring to the supply pads, top-metal mesh, rails and macro straps
source flow/setup.tcl

set block [ord::get_db_block]

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Ring on the two top metals, joined to the five VDD and five VSS pads, and
# a mesh over the whole core that feeds the Metal1 rails through via stacks.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro straps on Metal5 cross the macros' Metal4 supply pins and meet the
# TopMetal1 mesh. The short VDD! pins lie along the pin edge, which is at
# the bottom of an R0 macro and at the top of an MX one, so the pitch puts a
# VDD strap near both edges. Signals cross the macros on Metal5 between them.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -halo 10.0
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 110.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# A part's own tables (EXTRA_SRAM_MASTERS) share these straps. Over the
# 512x16 macro, 191 um tall, they fall at 10, 90 and 170 um, so one crosses
# the short supply pins whichever edge they are on.
set table_masters [concat RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist [flow_env EXTRA_SRAM_MASTERS ""]]
define_pdn_grid -name table_grid -macro -cells $table_masters -halo 10.0
add_pdn_stripe -grid table_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 80.0 -offset 10.0 -starts_with POWER
add_pdn_connect -grid table_grid -layers {Metal4 Metal5}
add_pdn_connect -grid table_grid -layers {Metal5 TopMetal1}

pdngen

check_supplies

write_def [flow_env OUTPUT_DEF build/grid/sundial_chip.def]
