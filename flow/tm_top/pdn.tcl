# ----------------------------------------------------------------------------
# pdn.tcl : tm_top power grid
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M7 straps are the block's supply pins. pdngen's default M6-M7 via arrays
# stand 34 nm apart against the 45 nm that the deck wants, hence the cut pitch.
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 2.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 2.000
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.400  -offset 4.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
# M6 straps across each partition land on its M5 supply pins. The drop
# solver feeds a partition's 38 mA in along the row through its centre, so
# the drop is set by the M5 to M6 cuts near that row, and the straps stand
# 1.35 um apart.
define_pdn_grid -name partition -macro -cells tm_port -halo {0 0 0 0}
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 1.350 -offset 1.000
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Straps of their own cross the SRAMs' M4 supply bars every 1.35 um. With
# the core straps alone one pair crossed a descriptor SRAM, and its 11 mA
# went up through three M6 crossings (run W: 2.47% drop).
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.350 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
