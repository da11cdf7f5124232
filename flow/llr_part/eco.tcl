# llr_part engineering change orders, applied after detailed placement (none yet)
