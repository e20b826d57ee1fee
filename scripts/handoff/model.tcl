# Timing model of one database at one corner, functional mode
source scripts/handoff/load.tcl

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "handoff: model $out/${design}_$corner.lib"
