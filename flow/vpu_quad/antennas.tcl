# vpu_quad antenna repair after global route

# Repair works to 30% below the limit, since detailed routing lengthens some
# nets beyond their guides and would push them back over it.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
