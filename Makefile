# Peniche-LLR build: synthesis, floorplan and placement of both levels, CI.
#
# A stage reruns when the content of its inputs or settings changes: each
# stage has a stamp holding their hashes, rewritten only when it differs.

NUM_THREADS ?= 4
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

export NUM_THREADS
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

BUILD := build
STAMP := $(PYTHON) flow/scripts/stamp.py
TOOLS := 'yosys=$(shell $(YOSYS) -V 2>/dev/null)' 'openroad=$(shell $(OPENROAD) -version 2>/dev/null)' 'threads=$(NUM_THREADS)'
PLATFORM := flow/scripts/platform.tcl
COMMON := $(PLATFORM) flow/scripts/common.tcl flow/scripts/scan.tcl

rtl_of = $(shell $(PYTHON) flow/scripts/design_files.py designs/$(1).json)

.PHONY: FORCE
FORCE:

# stage(level, stage, input, files): stamp and database of one OpenROAD stage
define stage
$(BUILD)/$(1)/$(2).stamp: FORCE | $(3)
	@$$(STAMP) $$@ $(3) $(4) $(COMMON) flow/scripts/$(2).tcl flow/$(1)/setup.tcl -- $$(TOOLS)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) $$(OPENROAD) -exit -no_init -no_splash -threads $$(NUM_THREADS) \
	    -log $(BUILD)/$(1)/$(2).log flow/scripts/$(2).tcl
endef

# synthesis(level): stamp and netlist
define synthesis
$(BUILD)/$(1)/synth.stamp: FORCE
	@$$(STAMP) $$@ designs/$(1).json $$(call rtl_of,$(1)) flow/scripts/synth.tcl flow/scripts/abc_delay.script \
	    $(PLATFORM) flow/$(1)/setup.tcl -- $$(TOOLS)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_FILES="$$(call rtl_of,$(1))" \
	    $$(YOSYS) -q -l $(BUILD)/$(1)/synth.log -c flow/scripts/synth.tcl
	@cat $(BUILD)/$(1)/synth_summary.txt
endef

# llr_part
PART := $(BUILD)/llr_part
PART_SDC := constraints/margins.sdc constraints/boundary.sdc constraints/llr_part.func.sdc /opt/signoff/sdc.tcl

$(eval $(call synthesis,llr_part))
$(eval $(call stage,llr_part,floorplan,$(PART)/synth.v,$(PART_SDC) flow/llr_part/floorplan.tcl flow/llr_part/pdn.tcl))
$(eval $(call stage,llr_part,global_place,$(PART)/floorplan.odb,$(PART_SDC)))
$(eval $(call stage,llr_part,place,$(PART)/global_place.odb,$(PART_SDC)))

$(PART)/image.stamp: FORCE | $(PART)/place.odb
	@$(STAMP) $@ $(PART)/place.boxes flow/scripts/image.py

$(PART)/place.png: $(PART)/image.stamp
	klayout -zz -r flow/scripts/image.py -rd boxes=$(PART)/place.boxes -rd image=$@

.PHONY: part-synth part-floorplan part-global-place part-place part-image part-check part-early
part-synth: $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-global-place: $(PART)/global_place.odb
part-place: $(PART)/place.odb part-image
part-image: $(PART)/place.png

part-check: $(PART)/place.odb
	DESIGN=llr_part CHECK_LEGAL=1 CHECK_DB=$(PART)/place.odb $(OPENROAD) -exit -no_init -no_splash scripts/ci/check_floorplan.tcl

part-early: $(PART)/place.odb
	$(SIGNOFF) run signoff/llr_part.toml --early $(PART)/place.odb

# peniche_llr (synthesis only for now; the partition stands as a black box)
TOP := $(BUILD)/peniche_llr

$(eval $(call synthesis,peniche_llr))

.PHONY: top-synth top-early
top-synth: $(TOP)/synth.v

top-early: $(TOP)/synth.v
	$(SIGNOFF) run signoff/peniche_llr.toml --early $(TOP)/synth.v

# back end of each level: clock tree, routing, GDS and views
include flow/llr_part/backend.mk
include flow/peniche_llr/rules.mk
include flow/scripts/images.mk
include eco/final/rules.mk
include flow/scripts/handoff.mk

# sign-off of every level of both revisions, with the project's own checks
# One make runs up to SIGNOFF_JOBS recipes at once: the base partition first,
# then the base top beside the final partition, then the final top, each
# sign-off and check as soon as its inputs stand. Every stage keeps its own
# thread count, so its result does not depend on what runs beside it; the
# sign-off runs and checks run below the stages' priority (nice), so that the
# stages on the longest chain keep their cores.
SIGNOFF_JOBS := 4
NICE := nice -n 10
# Runs that record into runs/signoff.csv take this lock around the write.
RECORD_LOCK := flock $(BUILD)/signoff.lock
.PHONY: signoff signoff-base signoff-all
signoff-base: signoff-part signoff-top own-checks
signoff-all: signoff-base final-signoff
# A top's levels check reads its partition's sign-off report, so in one make
# the top's sign-off waits for the partition's.
ifneq ($(filter signoff-all,$(MAKECMDGOALS)),)
signoff-top: | signoff-part
final-signoff-top: | final-signoff-part
endif
signoff:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) --output-sync=line signoff-all

# CI: model tests, the testbench of both levels, and llr_part from RTL
# through global placement, held to its floorplan and its constraints

# The parts run side by side on the CI machine's 15 cores: 6 for the
# partition's bench, 5 for the top's, and NUM_THREADS (4) for the flow with the
# early runs behind it. The counts are fixed so that a run repeats exactly.
CI_PART_JOBS := 6
CI_TOP_JOBS := 5
CI_EARLY_JOBS := 2

CI_FINAL_JOBS := 2

# more work to run beside the rest
CI_EXTRA ?=

.PHONY: ci ci-tests ci-bench ci-bench-top ci-bench-part ci-flow ci-early ci-early-part ci-early-top ci-final
ci:
	$(MAKE) -j -k --output-sync=target --no-print-directory ci-bench-part ci-bench-top ci-flow ci-early ci-tests \
	    ci-final $(CI_EXTRA)

ci-tests:
	$(PYTHON) -m pytest -q model tests/checks

# testbench on the RTL, coverage and mutants; the partition is tested where it stands
ci-bench: ci-bench-top ci-bench-part

ci-bench-top:
	$(SIGNOFF) run signoff/peniche_llr.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j $(CI_TOP_JOBS)

ci-bench-part:
	$(SIGNOFF) run signoff/llr_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_part -j $(CI_PART_JOBS)

ci-flow: $(PART)/global_place.odb
	DESIGN=llr_part CHECK_DB=$(PART)/global_place.odb $(OPENROAD) -exit -no_init -no_splash scripts/ci/check_floorplan.tcl

# final revision: the patches applied to a copy of this commit, and the bench
# of both final levels on it. The lock is judged where the locked limits lie
# beside the project's root, and is not applicable in the copy.
ci-final: $(FINAL_SRC)/patched
	cd $(FINAL_SRC) && $(SIGNOFF) run signoff/llr_part_final.toml --only lock,design,bench \
	    --out $(abspath $(BUILD))/signoff/ci_final_part -j $(CI_FINAL_JOBS)
	cd $(FINAL_SRC) && $(SIGNOFF) run signoff/peniche_llr_final.toml --only lock,design,bench \
	    --out $(abspath $(BUILD))/signoff/ci_final_top -j $(CI_FINAL_JOBS)

# constraints of every level: the placed partition and the synthesized top
ci-early: ci-early-part ci-early-top

ci-early-part: $(PART)/global_place.odb
	$(SIGNOFF) run signoff/llr_part.toml --early $(PART)/global_place.odb --out $(BUILD)/signoff/ci_part_early -j $(CI_EARLY_JOBS)

ci-early-top: $(TOP)/synth.v
	$(SIGNOFF) run signoff/peniche_llr.toml --early $(TOP)/synth.v --out $(BUILD)/signoff/ci_top_early -j $(CI_EARLY_JOBS)

.PHONY: clean-part clean-top
clean-part:
	rm -rf $(PART)
clean-top:
	rm -rf $(TOP)

# reset, scan shift and flat timing on the final netlists of both levels,
# targets on the routed databases
.PHONY: own-checks
own-checks: $(PART)/views/llr_part.v $(TOP)/views/peniche_llr.v $(PART)/final.odb $(TOP)/final.odb
	$(NICE) bash scripts/checks/run_all.sh
