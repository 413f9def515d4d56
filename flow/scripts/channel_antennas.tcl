# Antennas after global routing, by jumpers only
# The stock repair went on to diodes and then stopped with GRT-0229 (an
# edge usage of 65535), and fill leaves no room for diodes later, so only
# layer jumpers are used here.
repair_antennas -jumper_only -iterations 3
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
