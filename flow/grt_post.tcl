# Antennas with a 30% margin on the ratio, so that detailed routing's detours stay inside the rule
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
