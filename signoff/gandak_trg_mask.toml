# Gandak-TRG release 1.3: the hot-tile mask, a functional ECO on release 1.2's grade final
# database, with the patched RTL and bench of eco/mask. It repeats the grade's design settings,
# since an included setting can't be overridden.
include = ["signoff/gandak_trg.limits.toml", "signoff/gandak_trg.power.toml"]
design = "design_mask.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 4

[files]
synth = "build/gandak_trg_mask/synth/gandak_trg.v"
odb = "build/gandak_trg_mask/final/final.odb"
gds = "build/gandak_trg_mask/final/gandak_trg.gds"

# As in release 1.0's runs, the main rule tables only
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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gandak_trg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gandak_trg.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops at the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are 32-bit words, and the interface ignores address bits 1:0 everywhere in the map"

# Scan data in functional mode, where the tester keeps a quarter of the period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.1]

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a max_capacitance of 6.4e-14 in pF, where 64 fF is meant; the SDC sets 0.064 pF on these pins"

# The ECO keeps release 1.2's pins, outline, placement and clock tree. The new cells are placed
# with every start cell locked, no start cell is resized and none is removed. The clock tree
# gains the mask: two leaf buffers on a hub branch net, 12 gates, their buf_4 balance stages
# and 96 flops.
[frozen]
start = "build/gandak_trg_mu4/final/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["mask_clock_leaf_*", "u_register_file.g_tile_mask*", "mask_clock_delay_*", "tile_mask*"]
reason = "the mask's two leaf buffers, its byte gates, the buf_4 stages that balance them against the hub's flops and the 96 mask flops are new clock-tree cells and sinks of the hot-tile mask"
