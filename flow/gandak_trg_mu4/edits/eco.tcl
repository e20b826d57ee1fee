# Grade edits of the repair rounds

# A round repairs until setup and hold keep the 30 ps margins of its own repair, not merely
# until they pass, so that the grade enters sign-off with that hold margin in the flow's view.
grade_edit "if {\[sta::worst_slack -max -scene slow\] >= 0 && \[sta::worst_slack -min -scene fast\] >= 0 && !\$misses} \{" \
  "if {\[sta::worst_slack -max -scene slow\] >= 0.03 && \[sta::worst_slack -min -scene fast\] >= 0.03 && !\$misses} \{"

# Extraction at the corners as sign-off's: the capacitance scaled, the resistance the rules'
grade_edit "adjust_rc -res_factor \$step -cc_factor \$step -gndc_factor \$step" \
  "adjust_rc -res_factor 1.0 -cc_factor \$step -gndc_factor \$step"

# adjust_rc scales the values of the session's last extraction, not those of its last call, so
# each corner takes its own factor. The frozen script's ratio of factors gave the fast corner
# 0.88 / 1.12 of nominal and the typical 1 / 0.88.
grade_edit "set step \[expr {\$factor / \$scale}\]" "set step \$factor"
