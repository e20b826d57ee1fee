# Gandak-TRG final database, netlists, GDS and picture
source flow/gandak_trg/setup.tcl
source flow/lib/common.tcl
set out $::env(BUILD_DIR)/final
file mkdir $out

read_db $::env(BUILD_DIR)/eco/eco.odb
global_connect
check_placement -verbose

# Instance names
# The tree builder names some clock buffers after the net they drive, and a Verilog
# netlist cannot hold a cell and a wire of one name, so those cells get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "finish: $renamed cells renamed apart from their nets"

# Final database and hand-off netlists
# Fill and antenna cells hold no logic, so the plain netlist leaves them out. The netlist with
# supply pins keeps every cell, as LVS counts them.
save_stage final/final
write_def $out/$design.def
set physical {}
foreach master {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} {
  if {[llength [instances_of $master]]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v

# KLayout technology
# The .lyt names its LEF files relative to the DEF's folder. A copy made for another folder
# streams a GDS without vias and only warns.
set lyt $out/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/sg13g2.lyt --output $lyt \
  --lef-files $tech_lef $cell_lef $sram_lef --reference-dir $out \
  --map-files $platform/sg13g2.map

# GDS
# The SRAM views bring empty bit-cell placeholders, which the merge may leave empty.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set gds_inputs [list $platform/gds/sg13g2_stdcell.gds $platform/gds/$sram_master.gds]
exec klayout -zz -rd design_name=$design -rd in_def=$out/$design.def \
  -rd in_files=[join $gds_inputs " "] -rd seal_file= -rd out_file=$out/$design.gds \
  -rd tech_file=$lyt -rd layer_map=$platform/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py > $out/stream.log 2>@1
puts "finish: $out/$design.gds, [file size $out/$design.gds] bytes"

# Picture
exec klayout -zz -rd gds=$out/$design.gds -rd image=$out/$design.png \
  -rd layers=$platform/sg13g2.lyp -r flow/gandak_trg/layout_image.py > $out/image.log 2>@1
puts "finish: $out/$design.png, [file size $out/$design.png] bytes"
