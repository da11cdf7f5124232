# llr_part engineering change orders on the routed database (none yet)
