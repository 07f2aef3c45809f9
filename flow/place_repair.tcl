# Setup repair on the placed and buffered design

estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
