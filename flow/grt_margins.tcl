# Repair margins at global route
# The global-route estimate reads hold about 18 ps better than the extracted wires: route-1 repaired hold to +10.0 ps
# at global route and read -8.5 ps at FF after extraction. Hold is therefore repaired here with GRT_HOLD_SLACK_MARGIN,
# while the clock-tree stage keeps HOLD_SLACK_MARGIN. ORFS reads the margin when it repairs, after this hook.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
utl::report "Global route: hold repair margin $::env(HOLD_SLACK_MARGIN) ps, slew margin $::env(SLEW_MARGIN)%"
