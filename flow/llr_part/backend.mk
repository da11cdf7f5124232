# llr_part back end: clock tree, routing, finishing and hand-off views

.PHONY: part-views signoff-part
part-views:
	@echo "part-views: not built yet"; exit 1

signoff-part:
	@echo "signoff-part: the routed partition is not built yet"; exit 1
