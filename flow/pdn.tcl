source flow/setup.tcl
read_views slow
read_db $build_dir/1_floorplan.odb
set_cell_rules

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump sites
# The chip's bumps sit on a 40 um array with VDD at (20 + 40i, 20 + 40j) and VSS at
# (40 + 40i, 40 + 40j). The M9 straps run under the bump columns, so every bump lands
# on a strap of its own net.
set bump_pitch 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]

# core grid
# Rails on M1 and M2 reach the mesh through M5 and M6 straps. Sparse M7 straps join M6
# to the M8 and M9 mesh, which holds supply alone. M8 and M9 are resistive in the
# extraction rules (0.401 ohm a square), so each net has an M8 strap every 6 um
# (1.4 um apart, the wide-metal spacing being 1.0 um). With M8 every 10 um the static
# drop was 3.09% on VDD over the SRAM row (the build of signoff-2); every 6 um, the
# same placement read 2.13% on VDD and 2.12% on VSS. M9 stays at 4 um: 12 um straps
# read 1.86% but break the deck's M9.W.5 width rule (signoff-3).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 2.0
set m9_width 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch / 2 - $m9_width}] \
    -pitch $bump_pitch -offset [expr {$bump_pitch / 2 - $core_llx}] -starts_with POWER

# The deck wants 45 nm between V6 cuts and wider spacing on V8 than pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# sram row
# Each macro draws about 5.9 mW at 1.0625 GHz, so the row gets M5 straps at a fifth of
# the core pitch, dropped onto every M4 supply bar of the macro. The core straps stop
# 1 um from a macro: with 2 um, the rails in the 12 um channels between pairs reached
# an M5 strap from one side only and up to 5 um away (VSS 2.33% against 1.74%).
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# every supply pin on the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn.odb
