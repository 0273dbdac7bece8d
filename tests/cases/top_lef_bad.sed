# A top LEF with three faults for the LEF pin check: det_data[0] moved to
# the south edge, reg_ack removed, and VDD on M8
/^  PIN det_data\[0\]$/,/^  END det_data\[0\]$/s/RECT .*/RECT  10.024 0 10.048 0.192 ;/
/^  PIN reg_ack$/,/^  END reg_ack$/d
/^  PIN VDD$/,/^  END VDD$/s/LAYER M9 ;/LAYER M8 ;/
