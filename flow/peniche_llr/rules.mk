# peniche_llr floorplan, placement and back end

.PHONY: signoff-top
signoff-top:
	@echo "signoff-top: the routed top is not built yet"; exit 1
