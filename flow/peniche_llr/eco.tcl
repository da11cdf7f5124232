# peniche_llr engineering change orders, applied after detailed placement (none yet)
