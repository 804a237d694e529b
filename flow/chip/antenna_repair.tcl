# ANTENNA REPAIR WITH MARGIN
# The router's antenna model reads up to a few percent under the kit's deck, which found two top gates at ratios
# of 200.0 and 200.6 against the limit of 200 in chip sign-off 4. The repair at global routing therefore keeps
# 10% below the limit. It replaces the flow's own repair (MAX_REPAIR_ANTENNAS_ITER_GRT unset), so the guides
# are written again.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
