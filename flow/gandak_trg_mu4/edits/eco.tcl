# Grade edits of the repair rounds

# A round repairs until setup and hold keep the 30 ps margins of its own repair, not merely
# until they pass, so that the grade enters sign-off with that hold margin in the flow's view.
grade_edit "if {\[sta::worst_slack -max -scene slow\] >= 0 && \[sta::worst_slack -min -scene fast\] >= 0 && !\$misses} \{" \
  "if {\[sta::worst_slack -max -scene slow\] >= 0.03 && \[sta::worst_slack -min -scene fast\] >= 0.03 && !\$misses} \{"

# Extraction at the corners as sign-off's: the capacitance scaled, the resistance the rules'
grade_edit "adjust_rc -res_factor \$step -cc_factor \$step -gndc_factor \$step" \
  "adjust_rc -res_factor 1.0 -cc_factor \$step -gndc_factor \$step"
