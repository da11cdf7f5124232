# llr_part back end: clock tree, routing, finishing and hand-off views

# The back-end stages run on 8 threads. The setting is private, so that the
# stages before them keep their own stamps.
PART_THREADS := 8
PART_TOOLS := $(subst threads=$(NUM_THREADS),threads=$(PART_THREADS),$(TOOLS))
PART_BACKEND := cts global_route route final views
$(foreach name,$(PART_BACKEND),$(eval $(PART)/$(name).stamp $(PART)/$(name).odb $(PART)/views/llr_part.v: private NUM_THREADS := $(PART_THREADS)))
$(foreach name,$(PART_BACKEND),$(eval $(PART)/$(name).stamp: private TOOLS := $(PART_TOOLS)))
BACKEND := flow/scripts/backend.tcl flow/llr_part/clock.tcl
PART_RUN = DESIGN=llr_part BUILD_DIR=$(PART) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)

$(eval $(call stage,llr_part,cts,$(PART)/place.odb,$(PART_SDC) flow/llr_part/clock.tcl))
$(eval $(call stage,llr_part,global_route,$(PART)/cts.odb,$(PART_SDC) $(BACKEND) flow/llr_part/pre_route.tcl))
$(eval $(call stage,llr_part,route,$(PART)/global_route.odb,$(PART_SDC) $(BACKEND)))

# fill, with the block's change orders ahead of it
$(PART)/final.stamp: FORCE | $(PART)/route.odb
	@$(STAMP) $@ $(PART)/route.odb $(PART_SDC) $(BACKEND) $(COMMON) flow/scripts/finish.tcl \
	    flow/scripts/eco_swap.tcl flow/scripts/extract.tcl flow/llr_part/eco.tcl flow/llr_part/setup.tcl -- $(TOOLS)

$(PART)/final.odb: $(PART)/final.stamp
	$(PART_RUN) -log $(PART)/final.log flow/scripts/finish.tcl

# GDS
# The technology file names its LEFs relative to the DEF's folder, which
# keeps the vias in the stream.
ASAP7 := $(FLOW_HOME)/platforms/asap7
PART_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach sram,fakeram_256x64 fakeram7_64x256 fakeram7_256x32,$(ASAP7)/lef/$(sram).lef)
PART_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

$(PART)/gds.stamp: FORCE | $(PART)/final.odb
	@$(STAMP) $@ $(PART)/final.def $(ASAP7)/KLayout/asap7.lyt -- 'klayout=$(shell klayout -v)'

$(PART)/final.gds: $(PART)/gds.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(PART)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=llr_part -rd in_def=$(PART)/final.def \
	    -rd in_files="$(PART_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(PART)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PART)/gds.log
	@! grep -q ERROR $(PART)/gds.log

# hand-off views: netlist, SPEF and SDC first, then a session for each corner
$(PART)/views.stamp: FORCE | $(PART)/final.odb
	@$(STAMP) $@ $(PART)/final.odb $(PART_SDC) $(COMMON) flow/scripts/views.tcl flow/llr_part/setup.tcl -- $(TOOLS)

$(PART)/views/llr_part.v: $(PART)/views.stamp
	VIEW=netlist $(PART_RUN) -log $(PART)/views.log flow/scripts/views.tcl
	for corner in SS TT FF; do \
	    VIEW=$$corner $(PART_RUN) -log $(PART)/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done

PART_VIEWS := $(addprefix $(PART)/views/,llr_part.lef llr_part_SS.lib llr_part_TT.lib llr_part_FF.lib llr_part.spef \
    llr_part_SS.clock llr_part_TT.clock llr_part_FF.clock)
$(PART_VIEWS): $(PART)/views/llr_part.v ;

.PHONY: part-cts part-global-route part-route part-final part-views signoff-part
part-cts: $(PART)/cts.odb
part-global-route: $(PART)/global_route.odb
part-route: $(PART)/route.odb
part-final: $(PART)/final.odb $(PART)/final.gds
part-views: $(PART)/views/llr_part.v

signoff-part: $(PART)/synth.v $(PART)/final.odb $(PART)/final.gds
	$(RECORD_LOCK) $(NICE) $(SIGNOFF) run signoff/llr_part.toml --record -j $(PART_THREADS)
