# Late timing repair on sign-off's parasitics, with the route stage's margins
repair_timing -setup -setup_margin $route_setup_margin_ps
repair_hold $hold_margin_ps
report_stage "ECO repaired"
