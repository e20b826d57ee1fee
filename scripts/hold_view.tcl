# Gandak-TRG: a repair round's fast-corner hold, read with the flow's corner files and then with
# sign-off's, in one OpenROAD session, to tell a difference of extraction from one of timing.
#
#   HOLD_SETUP=eco/setup.tcl HOLD_STAGE=eco/eco BUILD_DIR=build/gandak_trg_eco \
#   HOLD_SIGNOFF=build/signoff/gandak_trg_eco openroad -exit -no_init scripts/hold_view.tcl
#
# HOLD_SETUP is the configuration's settings (flow/gandak_trg/setup.tcl, eco/setup.tcl or
# flow/gandak_trg_mu4/setup.tcl), HOLD_STAGE the round's database under BUILD_DIR, whose corner
# files are STAGE.slow.spef, STAGE.fast.spef and STAGE.typ.spef, and HOLD_SIGNOFF a sign-off
# run's folder with its parasitics. The session reads the database as the rounds do, and
# prints the worst slacks with the flow's files, then with sign-off's fast and typical files.
source $::env(HOLD_SETUP)
if {[info commands load_stage] eq ""} {
  source flow/lib/common.tcl
}
set_thread_count 4
set ::clock_tree_built 1
load_stage $::env(HOLD_STAGE)
foreach corner {slow fast typ} {
  read_spef -corner $corner $::env(BUILD_DIR)/$::env(HOLD_STAGE).$corner.spef
}
puts [format "hold_view: flow files: hold fast %.4f ns, typ %.4f ns; setup slow %.4f ns" \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene typ] [sta::worst_slack -max -scene slow]]
read_spef -corner fast $::env(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
read_spef -corner typ $::env(HOLD_SIGNOFF)/parasitics/typ_1p20V_25C.spef
puts [format "hold_view: sign-off's fast and typical files: hold fast %.4f ns, typ %.4f ns" \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene typ]]
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap} -digits 4
