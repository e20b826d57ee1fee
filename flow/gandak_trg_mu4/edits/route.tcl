# Grade edits of the route stage

# Corner scaling as sign-off's
grade_edit "foreach {corner factor} {slow 1.11 fast 0.89 typ 1.0} \{" "foreach {corner factor} \$grade_rc_scale \{"

# Sign-off scales the capacitance alone at its corners, and keeps the rules' resistance.
grade_edit "adjust_rc -res_factor \$step -cc_factor \$step -gndc_factor \$step" \
  "adjust_rc -res_factor 1.0 -cc_factor \$step -gndc_factor \$step"

# adjust_rc scales the values of the session's last extraction, not those of its last call, so
# each corner takes its own factor. The frozen script's ratio of factors gave the fast corner
# 0.88 / 1.12 of nominal and the typical 1 / 0.88 (the same with 11%).
grade_edit "set step \[expr {\$factor / \$scale}\]" "set step \$factor"
