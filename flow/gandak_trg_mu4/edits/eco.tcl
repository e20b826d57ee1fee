# Grade edits of the repair rounds

# A round repairs until setup and hold keep the 30 ps margins of its own repair, not merely
# until they pass, so that the grade enters sign-off with that hold margin in the flow's view.
grade_edit "if {\[sta::worst_slack -max -scene slow\] >= 0 && \[sta::worst_slack -min -scene fast\] >= 0 && !\$misses} \{" \
  "if {\[sta::worst_slack -max -scene slow\] >= 0.03 && \[sta::worst_slack -min -scene fast\] >= 0.03 && !\$misses} \{"
