# ----------------------------------------------------------------------------
# taps.tcl : well taps and end caps
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl

# Taps every 25 um keep every cell within the 30 um that the kit allows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
