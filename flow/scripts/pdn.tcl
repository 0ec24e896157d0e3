# ==============================================================================
# pdn.tcl
# Taps and the M1 to M7 power grid
# ==============================================================================

source flow/scripts/load.tcl
load_stage 2_2_floorplan

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows are cut 2 um around every macro.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M7 straps of the kit's widest width repeat every 5 um for each net, VDD
# centred 2.5 um and VSS 5 um east of the core's west edge. Every eighth strap
# of a net holds its feed points, 40 um apart along the strap.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 2.580 -pitch 5.40 -offset 1.20
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.956 -pitch 5.00 -offset 2.228

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 array puts cuts 34 nm apart, below the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------

# The SRAMs' supply pins are M4 bars across the whole macro. M5 straps over
# them join the core grid's M6.
define_pdn_grid -name memories -macro -voltage_domains CORE \
  -cells {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 1.080 -pitch 2.40 -offset 1.20
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# pdngen cuts the core grid's M5 straps at the macros' halo, which leaves the
# rail just outside it without a via stack for the width of the macro.
# rail_vias.tcl extends those straps and draws the stacks; every rail must
# then reach one at least every 10 um.
source flow/scripts/rail_vias.tcl
rail_vias_add
set gaps [rail_vias_gaps]
if {[llength $gaps] > 0} {
  error "pdn: [llength $gaps] rail stretches without a via stack: $gaps"
}

save_stage 2_3_pdn
