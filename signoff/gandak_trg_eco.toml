# The late kit update, judged on the ECO database with the updated kit views
include = ["signoff/gandak_trg.design.toml"]
patience = 4

[files]
synth = "build/gandak_trg/synth/gandak_trg.v"
odb = "build/gandak_trg_eco/final/final.odb"
gds = "build/gandak_trg_eco/final/gandak_trg.gds"

# As in the frozen design's runs, the main rule tables only
[decks]
extra_rules = false

# Updated kit views, written by eco/kit_update.tcl: the banned cells are dont_use, and Metal1 to
# Metal5 carry 10% more capacitance in the extraction rules
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/IHP_rcx_patterns.rules"

# The ECO may replace, resize and move standard cells, so their netlist and places are not
# held. scripts/eco_area.tcl holds the macros' places and orientations instead. The clock
# trees stay as the frozen database has them: its clock trim sets the SRAM clocks, and the
# ECO's repair rounds found them inside 0.8 to 1.0 ns at the new capacitance and moved none.
[frozen]
start = "build/gandak_trg/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the kit update bans cells that the frozen database uses, so cells change by ECO while pins, outline and clock trees stay"

# Standard-cell area at most 5% over the frozen database's 1,338,490 um2 (run full2)
[[goal]]
figure = "cell_area_um2"
max = 1405414
