# Gandak-TRG faster grade settings: four match units, built on the updated kit from synthesis on
#
# The frozen design's settings, with the updated kit views and the banned cells of the kit
# update (eco/setup.tcl), apply to every stage of the grade: its synthesis, repairs, clock
# trees and extraction all take the Liberty with the five banned cells dont_use and the
# extraction rules with Metal1 to Metal5 capacitance +10%.
source eco/setup.tcl

# Synthesis maps plain flops and bars the banned cells too.
set synth_dont_use [concat $dont_use sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2]

# Floorplan
# The grade is a drop-in for release 1.0, so its core is release 1.0's as fixed numbers
# (4,725.12 x 945.00 um in a die of 4,734.72 x 960.12 um), not derived from its own cell area.
set grade_core_width 4725.12
set grade_core_height 945.00

# Extraction
# Max and min RC scale the nominal rules by 12%, as sign-off's corners do, in the route stage
# as well as in the repair rounds.
set grade_rc_scale {slow 1.12 fast 0.88 typ 1.0}
