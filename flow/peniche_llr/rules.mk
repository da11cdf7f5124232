# peniche_llr floorplan, placement and back end

TOP_SDC := constraints/margins.sdc constraints/peniche_llr.func.sdc constraints/peniche_llr.ports.sdc /opt/signoff/sdc.tcl

# The top is built on the routed partition's views; TOP_EARLY=1 takes the
# abstract of the placed partition (flow/peniche_llr/setup.tcl makes the same
# choice).
TOP_ABSTRACT := $(addprefix $(TOP)/,llr_part.lef llr_part_SS.lib llr_part_FF.lib llr_part_SS.clock llr_part_FF.clock)
TOP_VIEWS := $(if $(filter 1,$(TOP_EARLY)),$(TOP_ABSTRACT),$(addprefix $(PART)/views/,llr_part.lef llr_part_SS.lib \
    llr_part_TT.lib llr_part_FF.lib llr_part_SS.clock llr_part_FF.clock))
export TOP_EARLY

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
	    flow/peniche_llr/channel_hops.tcl flow/peniche_llr/setup.tcl -- $(TOOLS)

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

# back end: clock tree, routing, finishing, GDS and the netlist with its SPEF
TOP_THREADS := 8
TOP_TOOLS := $(subst threads=$(NUM_THREADS),threads=$(TOP_THREADS),$(TOOLS))
TOP_BACKEND := cts global_route route final views
$(foreach name,$(TOP_BACKEND),$(eval $(TOP)/$(name).stamp $(TOP)/$(name).odb $(TOP)/views/peniche_llr.v: private NUM_THREADS := $(TOP_THREADS)))
$(foreach name,$(TOP_BACKEND),$(eval $(TOP)/$(name).stamp: private TOOLS := $(TOP_TOOLS)))
TOP_RUN = DESIGN=peniche_llr BUILD_DIR=$(TOP) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)
TOP_BACKEND_FILES := $(TOP_SDC) $(TOP_VIEWS) flow/scripts/backend.tcl flow/peniche_llr/clock.tcl $(COMMON) flow/peniche_llr/setup.tcl

$(TOP)/cts.stamp: FORCE | $(TOP)/place.odb
	@$(STAMP) $@ $(TOP)/place.odb $(TOP_BACKEND_FILES) flow/peniche_llr/cts.tcl flow/peniche_llr/clock_balance.tcl -- $(TOOLS)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_RUN) -log $(TOP)/cts.log flow/peniche_llr/cts.tcl

$(TOP)/global_route.stamp: FORCE | $(TOP)/cts.odb
	@$(STAMP) $@ $(TOP)/cts.odb $(TOP_BACKEND_FILES) flow/peniche_llr/global_route.tcl -- $(TOOLS)

$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(TOP_RUN) -log $(TOP)/global_route.log flow/peniche_llr/global_route.tcl

$(TOP)/route.stamp: FORCE | $(TOP)/global_route.odb
	@$(STAMP) $@ $(TOP)/global_route.odb $(TOP_BACKEND_FILES) flow/scripts/route.tcl -- $(TOOLS)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(TOP_RUN) -log $(TOP)/route.log flow/scripts/route.tcl

$(TOP)/final.stamp: FORCE | $(TOP)/route.odb
	@$(STAMP) $@ $(TOP)/route.odb $(TOP_BACKEND_FILES) flow/peniche_llr/eco.tcl flow/peniche_llr/eco_paths.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_ports.tcl flow/scripts/extract.tcl \
	    flow/scripts/finish.tcl -- $(TOOLS)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_RUN) -log $(TOP)/final.log flow/scripts/finish.tcl

# GDS, with the partition's own stream as one cell placed four times
TOP_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram7_128x64.lef $(abspath $(PART)/views/llr_part.lef)

$(TOP)/gds.stamp: FORCE | $(TOP)/final.odb $(PART)/final.gds
	@$(STAMP) $@ $(TOP)/final.def $(PART)/final.gds $(ASAP7)/KLayout/asap7.lyt -- 'klayout=$(shell klayout -v)'

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(TOP)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=peniche_llr -rd in_def=$(TOP)/final.def \
	    -rd in_files="$(PART_CELL_GDS) $(PART)/final.gds" -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/gds.log
	@! grep -q ERROR $(TOP)/gds.log

# netlist, SPEF and SDC of the top's own logic, for flat timing
$(TOP)/views.stamp: FORCE | $(TOP)/final.odb
	@$(STAMP) $@ $(TOP)/final.odb $(TOP_SDC) $(COMMON) flow/scripts/views.tcl flow/peniche_llr/setup.tcl -- $(TOOLS)

$(TOP)/views/peniche_llr.v: $(TOP)/views.stamp
	VIEW=netlist $(TOP_RUN) -log $(TOP)/views.log flow/scripts/views.tcl

.PHONY: top-cts top-global-route top-route top-final top-views signoff-top
top-cts: $(TOP)/cts.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds
top-views: $(TOP)/views/peniche_llr.v

signoff-top: $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds $(TOP)/bumps.toml part-views
	$(RECORD_LOCK) $(NICE) $(SIGNOFF) run signoff/peniche_llr.toml --record -j $(TOP_THREADS)
