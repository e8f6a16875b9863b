# ----------------------------------------------------------------------------
# final.tcl : fill, views and the routed timing report
# ----------------------------------------------------------------------------

source $::env(PROJECT)/flow/scripts/open.tcl
source $::env(PROJECT)/flow/scripts/reporting.tcl

set reports $::env(REPORTS)
set final   [file dirname $::env(OUTPUT)]
set level   $::env(LEVEL)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fillers {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_db $::env(OUTPUT)
write_def $final/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $final/6_final.v -remove_cells $physical

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# Via resistances of the platform's RC settings, which the technology LEF
# leaves out, so that extraction reads the slews that sign-off reads
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final/6_final.spef
read_spef $final/6_final.spef
report_stage $reports/final_timing.txt
foreach view $corners {
  report_clock_skew -scenes $view -digits 1 >> $reports/final_timing.rpt
  report_clock_latency -scenes $view -digits 1 > $reports/final_latency_$view.rpt
}
