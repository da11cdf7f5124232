# peniche_llr floorplan, placement and back end

TOP_SDC := constraints/margins.sdc constraints/peniche_llr.func.sdc constraints/peniche_llr.ports.sdc /opt/signoff/sdc.tcl

# The partition's routed views replace the abstract of its placed database
# once they exist (flow/peniche_llr/setup.tcl makes the same choice).
TOP_ABSTRACT := $(TOP)/llr_part.lef $(TOP)/llr_part_SS.lib $(TOP)/llr_part_FF.lib
TOP_VIEWS := $(if $(wildcard $(PART)/views/llr_part.lef),$(addprefix $(PART)/views/,llr_part.lef llr_part_SS.lib llr_part_FF.lib),$(TOP_ABSTRACT))

# partition abstract, one corner a session
$(TOP)/abstract.stamp: FORCE | $(PART)/place.odb
	@$(STAMP) $@ $(PART)/place.odb $(COMMON) flow/peniche_llr/abstract.tcl flow/llr_part/setup.tcl $(PART_SDC) -- $(TOOLS)

$(TOP_ABSTRACT) &: $(TOP)/abstract.stamp
	for corner in SS FF; do \
	    DESIGN=llr_part BUILD_DIR=$(PART) CORNER=$$corner VIEW_DIR=$(TOP) $(OPENROAD) -exit -no_init -no_splash \
	        -threads $(NUM_THREADS) -log $(TOP)/abstract_$$corner.log flow/peniche_llr/abstract.tcl || exit 1; \
	done

$(eval $(call stage,peniche_llr,floorplan,$(TOP)/synth.v,$(TOP_SDC) flow/peniche_llr/floorplan.tcl flow/peniche_llr/pdn.tcl $(TOP_VIEWS)))
$(TOP)/floorplan.stamp: | $(TOP_VIEWS)

# global and detailed placement, with the top's own scripts
$(TOP)/global_place.stamp: FORCE | $(TOP)/floorplan.odb
	@$(STAMP) $@ $(TOP)/floorplan.odb $(TOP_SDC) $(TOP_VIEWS) $(COMMON) flow/peniche_llr/global_place.tcl \
	    flow/peniche_llr/setup.tcl -- $(TOOLS)

$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	DESIGN=peniche_llr BUILD_DIR=$(TOP) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) \
	    -log $(TOP)/global_place.log flow/peniche_llr/global_place.tcl

$(TOP)/place.stamp: FORCE | $(TOP)/global_place.odb
	@$(STAMP) $@ $(TOP)/global_place.odb $(TOP_SDC) $(TOP_VIEWS) $(COMMON) flow/peniche_llr/place.tcl \
	    flow/peniche_llr/setup.tcl -- $(TOOLS)

$(TOP)/place.odb: $(TOP)/place.stamp
	DESIGN=peniche_llr BUILD_DIR=$(TOP) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) \
	    -log $(TOP)/place.log flow/peniche_llr/place.tcl

# RS loop and worst paths of the placed top
$(TOP)/place.rs_loop.txt: $(TOP)/place.odb flow/peniche_llr/report.tcl
	DESIGN=peniche_llr BUILD_DIR=$(TOP) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS) \
	    -log $(TOP)/report.log flow/peniche_llr/report.tcl

# supply bumps, as the sign-off's power sources
$(TOP)/bumps.toml: $(TOP)/floorplan.odb flow/peniche_llr/bumps.tcl
	DESIGN=peniche_llr BUILD_DIR=$(TOP) $(OPENROAD) -exit -no_init -no_splash -log $(TOP)/bumps.log flow/peniche_llr/bumps.tcl

# pictures of the placed levels, 1000 pixels wide
$(TOP)/image.stamp: FORCE | $(TOP)/place.odb
	@$(STAMP) $@ $(TOP)/place.boxes flow/scripts/image.py

runs/peniche_llr/placed.png: $(TOP)/image.stamp
	mkdir -p runs/peniche_llr
	klayout -zz -r flow/scripts/image.py -rd boxes=$(TOP)/place.boxes -rd image=$@ -rd width=1000

runs/llr_part/placed.png: $(PART)/image.stamp
	mkdir -p runs/llr_part
	klayout -zz -r flow/scripts/image.py -rd boxes=$(PART)/place.boxes -rd image=$@ -rd width=1000

.PHONY: top-abstract top-floorplan top-global-place top-place top-bumps top-image top-check top-early-place
top-abstract: $(TOP_ABSTRACT)
top-floorplan: $(TOP)/floorplan.odb $(TOP)/bumps.toml
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb $(TOP)/place.rs_loop.txt $(TOP)/bumps.toml top-image
top-bumps: $(TOP)/bumps.toml
top-image: runs/peniche_llr/placed.png runs/llr_part/placed.png

top-check: $(TOP)/place.odb
	DESIGN=peniche_llr CHECK_LEGAL=1 CHECK_DB=$(TOP)/place.odb $(OPENROAD) -exit -no_init -no_splash scripts/ci/check_floorplan.tcl

top-early-place: $(TOP)/place.odb
	$(SIGNOFF) run signoff/peniche_llr.toml --early $(TOP)/place.odb --out build/signoff/peniche_llr.early_place

.PHONY: signoff-top
signoff-top:
	@echo "signoff-top: the routed top is not built yet"; exit 1
