# ============================================================================
# pdn.tcl  Power grid: M1 rails to M7 supply pins
# ============================================================================

source $::env(PROJECT_ROOT)/flow/reserved_track_grid.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are single tracks: VSS on the first free track of a triple, VDD on
# the second, so that every third track stays clear for the SoC's buses. The
# offset places a strap's centre line, which must sit on its track: a strap
# off the grid comes closer to the reserved track than M7 spacing allows.
set core_left   [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first_track [m7_track_at [expr {$core_left + 1.0}] 1]
set m7_offset   [expr {[m7_track_x $first_track] - $core_left}]
add_pdn_stripe -grid core -layer M7 -width $::m7_width -spacing [expr {$::m7_pitch - $::m7_width}] \
    -pitch [expr {28 * 3 * $::m7_pitch}] -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts closer than 45 nm break the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------
# M5 straps over each bank reach its M4 supply rails.
define_pdn_grid -name banks -macro -cells {fakeram7_128x64 fakeram7_64x21} \
    -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE

add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
