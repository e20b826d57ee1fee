# Grade edits of the synthesis script

# No cover or map onto the kit's mux4: the grade's selects are AND-OR in the RTL, and the
# cell is banned.
grade_edit "muxcover -mux4\ntechmap -map \[file normalize flow/gandak_trg/mux4_map.v\]\n" ""
