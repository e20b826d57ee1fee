# Grade edits of the route stage

# Corner scaling as sign-off's
grade_edit "foreach {corner factor} {slow 1.11 fast 0.89 typ 1.0} \{" "foreach {corner factor} \$grade_rc_scale \{"
