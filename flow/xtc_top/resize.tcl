# xtc_top setup repair at placement

# Rebuffer the long east-west nets for delay, which repair_design sizes only for slew and load.
# Detailed placement then legalizes the new cells.
repair_timing -setup -repair_tns 100 -skip_last_gasp
report_worst_slack -max -digits 3
report_tns -digits 3
