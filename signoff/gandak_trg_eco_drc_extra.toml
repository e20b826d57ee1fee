# The kit's extra DRC rule tables on the ECO layout of release 1.0, run once with --only drc and
# outside make signoff. Included files can't override a setting, so this one repeats the files.
include = ["signoff/gandak_trg.design.toml"]
patience = 16

[files]
synth = "build/gandak_trg/synth/gandak_trg.v"
odb = "build/gandak_trg_eco/final/final.odb"
gds = "build/gandak_trg_eco/final/gandak_trg.gds"

[decks]
extra_rules = true
