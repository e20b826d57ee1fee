# The kit's extra DRC rule tables on release 1.3's layout, run once with --only drc and
# outside make signoff. Included files can't override a setting, so this one repeats the files.
include = ["signoff/gandak_trg.limits.toml", "signoff/gandak_trg.power.toml"]
design = "design_mask.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 16

[files]
synth = "build/gandak_trg_mask/synth/gandak_trg.v"
odb = "build/gandak_trg_mask/final/final.odb"
gds = "build/gandak_trg_mask/final/gandak_trg.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gandak_trg.func.sdc"]
