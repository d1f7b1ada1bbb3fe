# slew after hold repair
# The flow repairs slew before timing at this stage, so the hold buffers that follow are left
# with whatever they drive. On the first routed run dlygate4sd3_1 hold buffers drove
# calibration nets at up to 3.2 ns of slew at ss_100C_1v60 (1,285 pins over 0.75 ns).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
global_connect

# antennas with a 30% margin on the ratio, so that detailed routing's detours stay inside the rule
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
