# Final revision: the committed base with the patches of eco/final, built in build/final

FINAL := $(BUILD)/final
FINAL_SRC := $(FINAL)/src
FINAL_PART := $(FINAL)/llr_part
FINAL_TREE := Makefile constraints designs doc flow model rtl scripts signoff tb tests runs/signoff.csv
FINAL_PATCHES := eco/final/rtl.patch $(wildcard eco/final/tb.patch) eco/final/flow.patch

# copy of the base, patched
$(FINAL)/src.stamp: FORCE
	@$(STAMP) $@ $(FINAL_PATCHES) -- 'base=$(shell git ls-tree HEAD $(FINAL_TREE) | sha256sum)'

$(FINAL_SRC)/patched: $(FINAL)/src.stamp
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	git archive HEAD $(FINAL_TREE) | tar -x -C $(FINAL_SRC)
	patch -d $(FINAL_SRC) -p1 --batch --no-backup-if-mismatch < eco/final/rtl.patch
	if [ -f eco/final/tb.patch ]; then patch -d $(FINAL_SRC) -p1 --batch --no-backup-if-mismatch < eco/final/tb.patch; fi
	patch -d $(FINAL_SRC) -p1 --batch --no-backup-if-mismatch < eco/final/flow.patch
	touch $@

# synthesis of the final partition from the copy
$(FINAL_PART)/synth.stamp: FORCE | $(FINAL_SRC)/patched
	@$(STAMP) $@ $(FINAL)/src.stamp -- $(TOOLS)

$(FINAL_PART)/synth.v: $(FINAL_PART)/synth.stamp
	mkdir -p $(FINAL_PART)
	cd $(FINAL_SRC) && DESIGN=llr_part BUILD_DIR=$(abspath $(FINAL_PART)) \
	    RTL_FILES="$$($(PYTHON) flow/scripts/design_files.py designs/llr_part.json)" \
	    $(YOSYS) -q -l $(abspath $(FINAL_PART))/synth.log -c flow/scripts/synth.tcl
	@cat $(FINAL_PART)/synth_summary.txt

.PHONY: final-src final-synth final-bench
final-src: $(FINAL_SRC)/patched
final-synth: $(FINAL_PART)/synth.v

# bench, coverage and mutants of both final levels, run in the copy
final-bench: $(FINAL_SRC)/patched
	cd $(FINAL_SRC) && $(SIGNOFF) run signoff/llr_part_final.toml --only design,bench,coverage,mutants \
	    --out $(abspath $(FINAL))/signoff/bench_part -j 4
	cd $(FINAL_SRC) && $(SIGNOFF) run signoff/peniche_llr_final.toml --only design,bench,coverage,mutants \
	    --out $(abspath $(FINAL))/signoff/bench_top -j 4

# Each new unit of the final partition alone, with the partition's settings,
# for the trial's breakdown by unit
FINAL_UNITS := keystream_array keystream keystream_jump

$(FINAL)/units/%/synth_summary.txt: $(FINAL_SRC)/patched
	rm -rf $(FINAL)/units/$*
	mkdir -p $(FINAL)/units/$*/flow/$*
	ln -s $(abspath $(FINAL_SRC))/flow/scripts $(FINAL)/units/$*/flow/scripts
	echo 'source $(abspath $(FINAL_SRC))/flow/llr_part/setup.tcl; set design $*' > $(FINAL)/units/$*/flow/$*/setup.tcl
	cd $(FINAL)/units/$* && DESIGN=$* BUILD_DIR=. \
	    RTL_FILES="$(addprefix $(abspath $(FINAL_SRC))/,$(sort rtl/lib/clock_gate.sv rtl/part/keystream_array.sv rtl/part/$*.sv))" \
	    $(YOSYS) -q -l synth.log -c flow/scripts/synth.tcl

.PHONY: final-units
final-units: $(addprefix $(FINAL)/units/,$(addsuffix /synth_summary.txt,$(FINAL_UNITS)))
	@for unit in $(FINAL_UNITS); do echo "$$unit"; cat $(FINAL)/units/$$unit/synth_summary.txt; done

# proof of the keystream array, and its failure on a broken copy
.PHONY: final-formal
final-formal: $(FINAL_SRC)/patched
	bash eco/final/formal/prove_array.sh $(FINAL_SRC)/rtl/part/keystream_array.sv

# SS timing of the final partition's netlist
.PHONY: final-timing
final-timing: $(FINAL_PART)/synth.v
	NETLIST=$(FINAL_PART)/synth.v sta -exit -no_init -no_splash eco/final/synth_timing.tcl | tee $(FINAL_PART)/synth_timing.txt

# Back end of the final partition
# An ECO on the base's routed database: the floorplan stage takes outline,
# rows, tracks, pins, SRAMs and grid from it and stops on any drift, and the
# base's own stage scripts run on the copy after it.
FINAL_BASE_PART ?= $(PART)/final.odb
FINAL_THREADS := $(PART_THREADS)
FINAL_TOOLS := $(subst threads=$(NUM_THREADS),threads=$(FINAL_THREADS),$(TOOLS))
FINAL_COMMON := $(addprefix $(FINAL_SRC)/,$(COMMON) flow/llr_part/setup.tcl)
FINAL_SDC := $(addprefix $(FINAL_SRC)/,constraints/margins.sdc constraints/boundary.sdc constraints/llr_part.func.sdc) /opt/signoff/sdc.tcl
FINAL_BACKEND := $(addprefix $(FINAL_SRC)/,$(BACKEND))
FINAL_RUN = DESIGN=llr_part BUILD_DIR=$(abspath $(FINAL_PART)) $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)

# The base database is only read. Make brings it up to date first (an
# order-only prerequisite), and its stamp entry reruns the floorplan when it
# changes.
$(FINAL_PART)/floorplan.stamp: FORCE | $(FINAL_PART)/synth.v $(FINAL_BASE_PART)
	@$(STAMP) $@ $(FINAL_PART)/synth.v $(FINAL_BASE_PART) eco/final/floorplan.tcl eco/final/llr_ready.tcl $(FINAL_COMMON) $(FINAL_SDC) \
	    $(FINAL_SRC)/flow/llr_part/pdn.tcl -- $(TOOLS)

$(FINAL_PART)/floorplan.odb: $(FINAL_PART)/floorplan.stamp
	cd $(FINAL_SRC) && BASE_DB=$(abspath $(FINAL_BASE_PART)) $(FINAL_RUN) -log $(abspath $(FINAL_PART))/floorplan.log \
	    $(abspath eco/final/floorplan.tcl)

# final_stage(script, output, input, files): one stage script of the base on the final partition
define final_stage
$(FINAL_PART)/$(2).stamp: FORCE | $(FINAL_PART)/$(3).odb
	@$$(STAMP) $$@ $(FINAL_PART)/$(3).odb $(FINAL_COMMON) $(FINAL_SDC) $(FINAL_SRC)/flow/scripts/$(1).tcl $(4) -- $$(TOOLS)

$(FINAL_PART)/$(2).odb: $(FINAL_PART)/$(2).stamp
	cd $(FINAL_SRC) && $$(FINAL_RUN) -log $(abspath $(FINAL_PART))/$(2).log flow/scripts/$(1).tcl
endef

$(eval $(call final_stage,global_place,global_place,floorplan))
$(eval $(call final_stage,place,place,global_place))
# The tree stage, then the leaf moves of eco/final/clock_leaves.tcl and the
# margin obstructions of eco/final/edge_keepout.tcl (the partition's wires
# stay inside the base's abstract), in one rule so that cts.odb is written
# by all three.
$(FINAL_PART)/cts.stamp: FORCE | $(FINAL_PART)/place.odb $(PART)/views/llr_part.lef
	@$(STAMP) $@ $(FINAL_PART)/place.odb $(FINAL_COMMON) $(FINAL_SDC) $(FINAL_SRC)/flow/scripts/cts.tcl \
	    $(FINAL_SRC)/flow/llr_part/clock.tcl eco/final/clock_leaves.tcl eco/final/edge_keepout.tcl \
	    $(PART)/views/llr_part.lef -- $(TOOLS)

$(FINAL_PART)/cts.odb: $(FINAL_PART)/cts.stamp
	cd $(FINAL_SRC) && $(FINAL_RUN) -log $(abspath $(FINAL_PART))/cts.log flow/scripts/cts.tcl
	cd $(FINAL_SRC) && $(FINAL_RUN) -log $(abspath $(FINAL_PART))/clock_leaves.log $(abspath eco/final/clock_leaves.tcl) \
	    || { rm -f $@; exit 1; }
	cd $(FINAL_SRC) && EDGE=add BASE_LEF=$(abspath $(PART)/views/llr_part.lef) $(FINAL_RUN) \
	    -log $(abspath $(FINAL_PART))/edge_add.log $(abspath eco/final/edge_keepout.tcl) || { rm -f $@; exit 1; }
# Global routing, then the hold repair of eco/final/input_hold.tcl on the
# input paths, in one rule so that global_route.odb is written by both.
$(FINAL_PART)/global_route.stamp: FORCE | $(FINAL_PART)/cts.odb
	@$(STAMP) $@ $(FINAL_PART)/cts.odb $(FINAL_COMMON) $(FINAL_SDC) $(FINAL_SRC)/flow/scripts/global_route.tcl \
	    $(FINAL_BACKEND) $(FINAL_SRC)/flow/llr_part/pre_route.tcl eco/final/input_hold.tcl -- $(TOOLS)

$(FINAL_PART)/global_route.odb: $(FINAL_PART)/global_route.stamp
	cd $(FINAL_SRC) && $(FINAL_RUN) -log $(abspath $(FINAL_PART))/global_route.log flow/scripts/global_route.tcl
	cd $(FINAL_SRC) && $(FINAL_RUN) -log $(abspath $(FINAL_PART))/input_hold.log $(abspath eco/final/input_hold.tcl) \
	    || { rm -f $@; exit 1; }

$(eval $(call final_stage,route,route,global_route,$(FINAL_BACKEND)))
# The finishing stage, then eco/final/edge_keepout.tcl, which takes off the
# margin obstructions laid after the clock tree and checks that no wire
# reached the margins, in one rule so that final.odb is written by both.
$(FINAL_PART)/final.stamp: FORCE | $(FINAL_PART)/route.odb $(PART)/views/llr_part.lef
	@$(STAMP) $@ $(FINAL_PART)/route.odb $(FINAL_COMMON) $(FINAL_SDC) $(FINAL_SRC)/flow/scripts/finish.tcl $(FINAL_BACKEND) \
	    $(addprefix $(FINAL_SRC)/,flow/scripts/eco_swap.tcl flow/llr_part/eco.tcl) eco/final/part_eco.tcl eco/final/edge_keepout.tcl \
	    $(PART)/views/llr_part.lef -- $(TOOLS)

$(FINAL_PART)/final.odb: $(FINAL_PART)/final.stamp
	cd $(FINAL_SRC) && PART_ECO=$(abspath eco/final/part_eco.tcl) $(FINAL_RUN) -log $(abspath $(FINAL_PART))/final.log flow/scripts/finish.tcl
	cd $(FINAL_SRC) && EDGE=clear BASE_LEF=$(abspath $(PART)/views/llr_part.lef) $(FINAL_RUN) \
	    -log $(abspath $(FINAL_PART))/edge_clear.log $(abspath eco/final/edge_keepout.tcl) || { rm -f $@; exit 1; }

# hand-off views, as the base writes them
$(FINAL_PART)/views.stamp: FORCE | $(FINAL_PART)/final.odb
	@$(STAMP) $@ $(FINAL_PART)/final.odb $(FINAL_SDC) $(FINAL_COMMON) $(FINAL_SRC)/flow/scripts/views.tcl -- $(TOOLS)

$(FINAL_PART)/views/llr_part.v: $(FINAL_PART)/views.stamp
	cd $(FINAL_SRC) && VIEW=netlist $(FINAL_RUN) -log $(abspath $(FINAL_PART))/views.log flow/scripts/views.tcl
	cd $(FINAL_SRC) && for corner in SS TT FF; do \
	    VIEW=$$corner $(FINAL_RUN) -log $(abspath $(FINAL_PART))/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	done

FINAL_VIEWS := $(addprefix $(FINAL_PART)/views/,llr_part.lef llr_part_SS.lib llr_part_TT.lib llr_part_FF.lib llr_part.spef \
    llr_part_SS.clock llr_part_TT.clock llr_part_FF.clock)
$(FINAL_VIEWS): $(FINAL_PART)/views/llr_part.v ;

# The stages from the clock tree on run on the base's back-end threads.
FINAL_BACKEND_STAGES := cts global_route route final views
$(foreach name,$(FINAL_BACKEND_STAGES),$(eval $(FINAL_PART)/$(name).stamp $(FINAL_PART)/$(name).odb: private NUM_THREADS := $(FINAL_THREADS)))
$(foreach name,$(FINAL_BACKEND_STAGES),$(eval $(FINAL_PART)/$(name).stamp: private TOOLS := $(FINAL_TOOLS)))
$(FINAL_PART)/views/llr_part.v: private NUM_THREADS := $(FINAL_THREADS)

# GDS, with the base's technology file and cells
$(FINAL_PART)/gds.stamp: FORCE | $(FINAL_PART)/final.odb
	@$(STAMP) $@ $(FINAL_PART)/final.def $(ASAP7)/KLayout/asap7.lyt -- 'klayout=$(shell klayout -v)'

$(FINAL_PART)/final.gds: $(FINAL_PART)/gds.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(FINAL_PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(FINAL_PART)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=llr_part -rd in_def=$(FINAL_PART)/final.def \
	    -rd in_files="$(PART_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FINAL_PART)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FINAL_PART)/gds.log
	@! grep -q ERROR $(FINAL_PART)/gds.log

.PHONY: final-floorplan final-global-place final-place final-cts final-global-route final-route final-part final-views
final-floorplan: $(FINAL_PART)/floorplan.odb
final-global-place: $(FINAL_PART)/global_place.odb
final-place: $(FINAL_PART)/place.odb
final-cts: $(FINAL_PART)/cts.odb
final-global-route: $(FINAL_PART)/global_route.odb
final-route: $(FINAL_PART)/route.odb
final-part: $(FINAL_PART)/final.odb $(FINAL_PART)/final.gds $(FINAL_PART)/views/llr_part.v
final-views: $(FINAL_PART)/views/llr_part.v

# SRAMs, pins and outline of the final partition against the base
FINAL_FROZEN ?= $(FINAL_PART)/final.odb
FROZEN_CHECK = $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/checks/frozen_macros.tcl

.PHONY: final-frozen final-frozen-fault final-targets
final-frozen: $(FINAL_FROZEN)
	FROZEN_BASE=$(FINAL_BASE_PART) FROZEN_FINAL=$(FINAL_FROZEN) $(FROZEN_CHECK)

# The check must fail on the macros of a copy with one SRAM moved a row up.
FINAL_MOVED := $(TMPDIR)/llr_part_final_moved_sram.odb
final-frozen-fault: $(FINAL_FROZEN)
	mkdir -p $(FINAL)/checks
	FAULT_IN=$(FINAL_FROZEN) FAULT_OUT=$(FINAL_MOVED) $(OPENROAD) -exit -no_init -no_splash -threads 1 \
	    scripts/checks/frozen_macros_fault.tcl
	FROZEN_BASE=$(FINAL_BASE_PART) FROZEN_FINAL=$(FINAL_MOVED) $(FROZEN_CHECK) >$(FINAL)/checks/frozen_fault.log 2>&1; \
	    code=$$?; rm -f $(FINAL_MOVED); grep '^frozen' $(FINAL)/checks/frozen_fault.log; test $$code -eq 1
	grep -q '^frozen: macros: FAIL' $(FINAL)/checks/frozen_fault.log
	@echo "frozen: the moved SRAM was caught"

# the project's targets, with the final partition's band
final-targets: $(FINAL_PART)/final.odb
	bash scripts/checks/targets.sh --final-part $(FINAL_PART)/final.odb --work $(FINAL)/checks/targets

# Sign-off of the final partition
# The run starts in the copy, whose design file and bench name the patched
# RTL from the project's root, and records into the copy's runs/signoff.csv,
# whose rows of this configuration are then carried into the project's. The
# lock check needs the lock folder beside the repository: it passes in the
# run from here and is not applicable in the copy.
.PHONY: final-signoff-part
final-signoff-part: $(FINAL_PART)/synth.v $(FINAL_PART)/final.odb $(FINAL_PART)/final.gds $(FINAL_PART)/views/llr_part.v
	$(SIGNOFF) run signoff/llr_part_final.toml --only lock --out $(FINAL)/signoff/llr_part_final_lock
	cd $(FINAL_SRC) && $(NICE) $(SIGNOFF) run $(abspath signoff/llr_part_final.toml) --record \
	    --out $(abspath $(FINAL))/signoff/llr_part_final -j $(FINAL_THREADS)
	$(RECORD_LOCK) $(PYTHON) flow/scripts/record_merge.py $(FINAL_SRC)/runs/signoff.csv runs/signoff.csv llr_part_final

# Back end of the final top
# Also an ECO, on the base top's routed database: the floorplan stage takes
# outline, rows, tracks, pins, partition and SRAM placements, blockages and
# grid from it and stops on any drift. The base top's own stage scripts then
# run on the copy, with the final partition's views.
FINAL_TOP := $(FINAL)/peniche_llr
FINAL_BASE_TOP ?= $(TOP)/final.odb
FINAL_TOP_PART ?= $(FINAL_PART)
FINAL_TOP_VIEWS := $(FINAL_TOP_PART)/views
FINAL_TOP_VIEW_FILES := $(addprefix $(FINAL_TOP_VIEWS)/,llr_part.lef llr_part_SS.lib llr_part_TT.lib llr_part_FF.lib \
    llr_part_SS.clock llr_part_FF.clock)
FINAL_TOP_FILES := $(addprefix $(FINAL_SRC)/,$(COMMON) flow/peniche_llr/setup.tcl constraints/margins.sdc \
    constraints/peniche_llr.func.sdc constraints/peniche_llr.ports.sdc) /opt/signoff/sdc.tcl $(FINAL_TOP_VIEW_FILES)
FINAL_TOP_BACKEND := $(addprefix $(FINAL_SRC)/,flow/scripts/backend.tcl flow/peniche_llr/clock.tcl)

# setup.tcl reads the partition's views from build/llr_part/views under the
# folder the stage starts in. In the copy that path is a link to the final
# partition's views, made again before every stage, so a fresh copy or
# another FINAL_TOP_PART takes effect at once. A link rather than a copy
# keeps the files that the stamps hash the same files that the stage reads.
FINAL_TOP_LINK := $(FINAL_SRC)/build/llr_part/views
FINAL_TOP_LINK_VIEWS = mkdir -p $(dir $(FINAL_TOP_LINK)) \
    && ln -sfn $(shell realpath -m --relative-to=$(dir $(FINAL_TOP_LINK)) $(FINAL_TOP_VIEWS)) $(FINAL_TOP_LINK)
FINAL_TOP_RUN = TOP_EARLY=0 DESIGN=peniche_llr BUILD_DIR=$(abspath $(FINAL_TOP)) \
    $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_THREADS)

# synthesis of the final top from the copy; the partitions stand as black boxes
$(FINAL_TOP)/synth.stamp: FORCE | $(FINAL_SRC)/patched
	@$(STAMP) $@ $(FINAL)/src.stamp -- $(TOOLS)

$(FINAL_TOP)/synth.v: $(FINAL_TOP)/synth.stamp
	mkdir -p $(FINAL_TOP)
	cd $(FINAL_SRC) && DESIGN=peniche_llr BUILD_DIR=$(abspath $(FINAL_TOP)) \
	    RTL_FILES="$$($(PYTHON) flow/scripts/design_files.py designs/peniche_llr.json)" \
	    $(YOSYS) -q -l $(abspath $(FINAL_TOP))/synth.log -c flow/scripts/synth.tcl
	@cat $(FINAL_TOP)/synth_summary.txt

# The base database is only read, as for the partition. The stamp hashes
# its frame (eco/final/top_frame.tcl), what the floorplan stage copies, so a
# change order on the base top that leaves the frame alone keeps the final
# top's stages. The frame is written again whenever the database or the
# frame's scripts are newer than it. Make brings the base top up to date
# first (an order-only prerequisite).
$(FINAL_TOP)/base_frame.txt: FORCE | $(FINAL_BASE_TOP)
	@test -f $(FINAL_BASE_TOP) || { echo "final top: no base top database $(FINAL_BASE_TOP)"; exit 1; }
	@if [ ! -f $@ ] || [ $(FINAL_BASE_TOP) -nt $@ ] || [ eco/final/top_frame.tcl -nt $@ ] || [ eco/final/frame.tcl -nt $@ ]; then \
	    mkdir -p $(FINAL_TOP) && BASE_DB=$(FINAL_BASE_TOP) FRAME_OUT=$@ $(OPENROAD) -exit -no_init -no_splash -threads 1 \
	        -log $(FINAL_TOP)/base_frame.log eco/final/top_frame.tcl >/dev/null && tail -1 $(FINAL_TOP)/base_frame.log; \
	fi

$(FINAL_TOP)/floorplan.stamp: FORCE | $(FINAL_TOP)/synth.v $(FINAL_TOP_VIEW_FILES) $(FINAL_TOP)/base_frame.txt
	@$(STAMP) $@ $(FINAL_TOP)/synth.v $(FINAL_TOP)/base_frame.txt eco/final/top_floorplan.tcl eco/final/frame.tcl \
	    $(FINAL_TOP_FILES) $(FINAL_SRC)/flow/peniche_llr/pdn.tcl -- $(TOOLS)

$(FINAL_TOP)/floorplan.odb: $(FINAL_TOP)/floorplan.stamp
	$(FINAL_TOP_LINK_VIEWS)
	cd $(FINAL_SRC) && BASE_DB=$(abspath $(FINAL_BASE_TOP)) $(FINAL_TOP_RUN) -log $(abspath $(FINAL_TOP))/floorplan.log \
	    $(abspath eco/final/top_floorplan.tcl)

# supply bumps from the floorplan's M9 straps, for the sign-off's power sources
$(FINAL_TOP)/bumps.toml: $(FINAL_TOP)/floorplan.odb
	$(FINAL_TOP_LINK_VIEWS)
	cd $(FINAL_SRC) && $(FINAL_TOP_RUN) -log $(abspath $(FINAL_TOP))/bumps.log flow/peniche_llr/bumps.tcl

# final_top_stage(script, output, input, files): one stage script of the base top on the final top
define final_top_stage
$(FINAL_TOP)/$(2).stamp: FORCE | $(FINAL_TOP)/$(3).odb
	@$$(STAMP) $$@ $(FINAL_TOP)/$(3).odb $(FINAL_TOP_FILES) $(FINAL_SRC)/$(1) $(4) -- $$(TOOLS)

$(FINAL_TOP)/$(2).odb: $(FINAL_TOP)/$(2).stamp
	$$(FINAL_TOP_LINK_VIEWS)
	cd $(FINAL_SRC) && $$(FINAL_TOP_RUN) -log $(abspath $(FINAL_TOP))/$(2).log $(1)
endef

$(eval $(call final_top_stage,flow/peniche_llr/global_place.tcl,global_place,floorplan))
$(eval $(call final_top_stage,flow/peniche_llr/place.tcl,place,global_place,$(FINAL_SRC)/flow/peniche_llr/channel_hops.tcl))
$(eval $(call final_top_stage,flow/peniche_llr/cts.tcl,cts,place,$(FINAL_TOP_BACKEND) \
    $(FINAL_SRC)/flow/peniche_llr/clock_balance.tcl))
$(eval $(call final_top_stage,flow/peniche_llr/global_route.tcl,global_route,cts,$(FINAL_TOP_BACKEND)))
$(eval $(call final_top_stage,flow/scripts/route.tcl,route,global_route,$(FINAL_TOP_BACKEND)))
$(eval $(call final_top_stage,flow/scripts/finish.tcl,final,route,$(FINAL_TOP_BACKEND) \
    $(addprefix $(FINAL_SRC)/,flow/peniche_llr/eco.tcl flow/peniche_llr/eco_paths.tcl flow/scripts/eco_swap.tcl flow/scripts/eco_ports.tcl \
    flow/scripts/extract.tcl)))

# netlist, SPEF and SDC of the top's own logic
$(FINAL_TOP)/views.stamp: FORCE | $(FINAL_TOP)/final.odb
	@$(STAMP) $@ $(FINAL_TOP)/final.odb $(FINAL_TOP_FILES) $(FINAL_SRC)/flow/scripts/views.tcl -- $(TOOLS)

$(FINAL_TOP)/views/peniche_llr.v: $(FINAL_TOP)/views.stamp
	$(FINAL_TOP_LINK_VIEWS)
	cd $(FINAL_SRC) && VIEW=netlist $(FINAL_TOP_RUN) -log $(abspath $(FINAL_TOP))/views.log flow/scripts/views.tcl

# The stages from the clock tree on run on the final revision's back-end threads.
$(foreach name,$(FINAL_BACKEND_STAGES),$(eval $(FINAL_TOP)/$(name).stamp $(FINAL_TOP)/$(name).odb: private NUM_THREADS := $(FINAL_THREADS)))
$(foreach name,$(FINAL_BACKEND_STAGES),$(eval $(FINAL_TOP)/$(name).stamp: private TOOLS := $(FINAL_TOOLS)))
$(FINAL_TOP)/views/peniche_llr.v: private NUM_THREADS := $(FINAL_THREADS)

# GDS, with the final partition's stream as one cell placed four times
FINAL_TOP_LEFS := $(filter-out $(abspath $(PART)/views/llr_part.lef),$(TOP_LEFS)) $(abspath $(FINAL_TOP_VIEWS)/llr_part.lef)

$(FINAL_TOP)/gds.stamp: FORCE | $(FINAL_TOP)/final.odb $(FINAL_TOP_PART)/final.gds
	@$(STAMP) $@ $(FINAL_TOP)/final.def $(FINAL_TOP_PART)/final.gds $(ASAP7)/KLayout/asap7.lyt -- 'klayout=$(shell klayout -v)'

$(FINAL_TOP)/final.gds: $(FINAL_TOP)/gds.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(FINAL_TOP)/klayout.lyt --lef-files $(FINAL_TOP_LEFS) --reference-dir $(FINAL_TOP)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=peniche_llr -rd in_def=$(FINAL_TOP)/final.def \
	    -rd in_files="$(PART_CELL_GDS) $(FINAL_TOP_PART)/final.gds" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(FINAL_TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FINAL_TOP)/gds.log
	@! grep -q ERROR $(FINAL_TOP)/gds.log

.PHONY: final-top-synth final-top-floorplan final-top-bumps final-top-global-place final-top-place final-top-cts
.PHONY: final-top-global-route final-top-route final-top final-top-views
final-top-synth: $(FINAL_TOP)/synth.v
final-top-floorplan: $(FINAL_TOP)/floorplan.odb $(FINAL_TOP)/bumps.toml
final-top-bumps: $(FINAL_TOP)/bumps.toml
final-top-global-place: $(FINAL_TOP)/global_place.odb
final-top-place: $(FINAL_TOP)/place.odb
final-top-cts: $(FINAL_TOP)/cts.odb
final-top-global-route: $(FINAL_TOP)/global_route.odb
final-top-route: $(FINAL_TOP)/route.odb
final-top: $(FINAL_TOP)/final.odb $(FINAL_TOP)/final.gds $(FINAL_TOP)/bumps.toml
final-top-views: $(FINAL_TOP)/views/peniche_llr.v

# partitions, SRAMs, pins, outline and M8/M9 straps of the final top against the base
FINAL_TOP_FROZEN ?= $(FINAL_TOP)/final.odb
FROZEN_TOP_CHECK = $(OPENROAD) -exit -no_init -no_splash -threads 1 eco/final/frozen_top.tcl

.PHONY: final-top-frozen final-top-frozen-fault
final-top-frozen: $(FINAL_TOP_FROZEN)
	FROZEN_BASE=$(FINAL_BASE_TOP) FROZEN_FINAL=$(FINAL_TOP_FROZEN) $(FROZEN_TOP_CHECK)

# The check must fail on a copy with the first macro by name (u_part0) moved a row up.
FINAL_TOP_MOVED := $(TMPDIR)/peniche_llr_final_moved_macro.odb
final-top-frozen-fault: $(FINAL_TOP_FROZEN)
	mkdir -p $(FINAL)/checks
	FAULT_IN=$(FINAL_TOP_FROZEN) FAULT_OUT=$(FINAL_TOP_MOVED) $(OPENROAD) -exit -no_init -no_splash -threads 1 \
	    scripts/checks/frozen_macros_fault.tcl
	FROZEN_BASE=$(FINAL_BASE_TOP) FROZEN_FINAL=$(FINAL_TOP_MOVED) $(FROZEN_TOP_CHECK) >$(FINAL)/checks/frozen_top_fault.log 2>&1; \
	    code=$$?; rm -f $(FINAL_TOP_MOVED); grep '^frozen' $(FINAL)/checks/frozen_top_fault.log; test $$code -eq 1
	grep -q '^frozen: partitions: FAIL' $(FINAL)/checks/frozen_top_fault.log
	@echo "frozen: the moved partition was caught"

# Sign-off of the final top, as for the partition, on the final partition's
# recorded run (the levels check reads its report)
.PHONY: final-signoff-top
final-signoff-top: $(FINAL_TOP)/synth.v $(FINAL_TOP)/final.odb $(FINAL_TOP)/final.gds $(FINAL_TOP)/bumps.toml \
    $(FINAL_TOP)/views/peniche_llr.v
	$(SIGNOFF) run signoff/peniche_llr_final.toml --only lock --out $(FINAL)/signoff/peniche_llr_final_lock
	$(FINAL_TOP_LINK_VIEWS)
	cd $(FINAL_SRC) && $(NICE) $(SIGNOFF) run $(abspath signoff/peniche_llr_final.toml) --record \
	    --out $(abspath $(FINAL))/signoff/peniche_llr_final -j $(FINAL_THREADS)
	$(RECORD_LOCK) $(PYTHON) flow/scripts/record_merge.py $(FINAL_SRC)/runs/signoff.csv runs/signoff.csv peniche_llr_final

# The project's own checks on the final revision, run in the copy so that
# the reset and merge-latency runs take the patched RTL: scan shift and flat
# timing on the final netlists, targets with the final partition's band.
.PHONY: final-own-checks
final-own-checks: $(FINAL_PART)/views/llr_part.v $(FINAL_TOP)/views/peniche_llr.v $(FINAL_PART)/final.odb $(FINAL_TOP)/final.odb
	$(FINAL_TOP_LINK_VIEWS)
	cd $(FINAL_SRC) && $(NICE) bash scripts/checks/run_all.sh --final \
	    --part-db $(abspath $(FINAL_PART))/final.odb --top-db $(abspath $(FINAL_TOP))/final.odb \
	    --part-netlist $(abspath $(FINAL_PART))/views/llr_part.v --part-spef $(abspath $(FINAL_PART))/views/llr_part.spef \
	    --top-netlist $(abspath $(FINAL_TOP))/views/peniche_llr.v --top-spef $(abspath $(FINAL_TOP))/views/peniche_llr.spef

.PHONY: final-signoff
final-signoff: final-signoff-part final-signoff-top final-own-checks
