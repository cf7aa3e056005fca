# Setup repair after detailed placement

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# Report the placed slack
report_worst_slack -max
report_tns
