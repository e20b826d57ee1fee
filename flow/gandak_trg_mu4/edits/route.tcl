# Grade edits of the route stage

# Corner scaling as sign-off's
grade_edit "foreach {corner factor} {slow 1.11 fast 0.89 typ 1.0} \{" "foreach {corner factor} \$grade_rc_scale \{"

# Sign-off scales the capacitance alone at its corners, and keeps the rules' resistance.
grade_edit "adjust_rc -res_factor \$step -cc_factor \$step -gndc_factor \$step" \
  "adjust_rc -res_factor 1.0 -cc_factor \$step -gndc_factor \$step"
