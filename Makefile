# steenbok-rdet implementation

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT := $(CURDIR)
BUILD := build/flow
THREADS := 8
# The top's OpenROAD sessions take the rest of a 15-core machine beside the partition's build. Each level's
# results repeat only at its own count.
TOP_THREADS := 12
export TMPDIR := /tmp

# Remove a half-written target when its recipe fails
.DELETE_ON_ERROR:

# Sources, as each level's design file lists them
# PART_RTL can name a stand-in for the partition while its logic is written.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PART_RTL ?= rtl/rdet_part.sv
PART_SOURCES := $(patsubst rtl/rdet_part.sv,$(PART_RTL),$(call design_files,designs/rdet_part.json))
TOP_SOURCES := $(call design_files,design.json)

# Tools
# The flow's synthesis goals run in order (under make -j, two goals of one call run side by side)
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  PROJECT=$(PROJECT) WORK_HOME=$(abspath $(BUILD))/orfs NUM_CORES=$(THREADS) \
  YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad)
OPENROAD = openroad -no_init -exit -threads $(THREADS)
OPENROAD_part = $(OPENROAD)
OPENROAD_top = openroad -no_init -exit -threads $(TOP_THREADS)
ORFS_RESULTS = $(abspath $(BUILD))/orfs/results/ihp-sg13g2

# Write a stage key: the hash of its inputs' content, rewritten only when that changes
define key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's|  .*/|  |'; echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "key $@ changed"; fi
	@if [ -f $(basename $@).progress ]; then touch $@; echo "stage $(basename $@) did not finish: it goes on"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(BUILD)/part/synth.key: $(PART_SOURCES) flow/synth.tcl flow/part.mk constraints/rdet_part_func.sdc FORCE
	$(call key,$(PART_SOURCES))
$(BUILD)/part/synth.v: $(BUILD)/part/synth.key
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/part.mk PART_SOURCES="$(abspath $(PART_SOURCES))" \
	  do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/rdet_part/base/1_2_yosys.v $@
	LEVEL=part $(OPENROAD) flow/synth_report.tcl | tee $(BUILD)/part/synth_report.txt

# The top is built on the partition's committed abstract (views/rdet_part_abstract), which the partition's
# sign-off compares with the one that its build writes, so the two levels can be built side by side.
# The top's synthesis needs the abstract only as a black box, so its content is not in that stage's key.
PART_ABSTRACT := views/rdet_part_abstract
PART_VIEW_LEF := $(BUILD)/part/views/rdet_part.lef
PART_VIEW_FILES := $(addprefix $(BUILD)/part/views/,rdet_part.lef rdet_part_slow.lib rdet_part_typ.lib rdet_part_fast.lib)
$(PART_VIEW_FILES): $(BUILD)/part/views/%: $(PART_ABSTRACT)/%
	@mkdir -p $(@D)
	cp $< $@
$(BUILD)/top/synth.key: $(TOP_SOURCES) flow/synth.tcl flow/top.mk constraints/rdet_top_func.sdc FORCE | $(PART_VIEW_FILES)
	$(call key,$(TOP_SOURCES))
$(BUILD)/top/synth.v: $(BUILD)/top/synth.key
	$(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/top.mk TOP_SOURCES="$(abspath $(TOP_SOURCES))" \
	  PART_LEF=$(abspath $(PART_VIEW_LEF)) PART_LIB=$(abspath $(BUILD)/part/views/rdet_part_slow.lib) \
	  do-yosys-canonicalize do-yosys
	cp $(ORFS_RESULTS)/rdet_top/base/1_2_yosys.v $@
	LEVEL=top $(OPENROAD) flow/synth_report.tcl | tee $(BUILD)/top/synth_report.txt

.PHONY: part-synth top-synth
part-synth: $(BUILD)/part/synth.v
top-synth: $(BUILD)/top/synth.v

# OpenROAD stages, each keyed on its inputs
# $(1) level, $(2) stage, $(3) script, $(4) upstream database or netlist, $(5) corners loaded
define stage
$(BUILD)/$(1)/$(2).key: $(4) $(3) flow/common.tcl flow/$(1)_settings.tcl constraints/rdet_$(1)_func.sdc FORCE
	$$(call key,$(strip $(1) $(2) $(5)))
# The stage's sessions run in flow/stage.sh, which goes on from the first unfinished one after a stop; the
# database is kept when make stops, since the progress file then makes make run the stage again
.PRECIOUS: $(BUILD)/$(1)/$(2).odb
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	BUILD=$(BUILD) OPENROAD="$(OPENROAD_$(1))" flow/stage.sh $(1) $(2) "$(if $(5),$(5),slow)" $(firstword $(3)) \
	  $(if $(filter $(2),$(MODE_HOLD_STAGES)),$(MODE_HOLD_SCRIPT_$(2)) "$(or $(HOLD_MODES_$(1)_$(2)),$(HOLD_MODES_$(1)))" $(if $(filter $(2),eco),flow/eco_final.tcl))
endef
REPAIR_CORNERS := slow fast

# Test modes whose hold is repaired in sessions of their own, as each level's settings name them: after the
# clock tree on estimated wires, and after the functional repair on the routed database. The top's antenna
# stage, which routes again, then times every mode once more, shift first as the mode nearest its limit.
MODE_HOLD_STAGES := cts eco antenna
MODE_HOLD_SCRIPT_cts := flow/hold_modes.tcl
MODE_HOLD_SCRIPT_eco := flow/eco_modes.tcl
MODE_HOLD_SCRIPT_antenna := flow/antenna_modes.tcl
HOLD_MODES_top_antenna := shift mbist func
HOLD_MODES_part := $(shell sed -n 's/^set hold_modes {\(.*\)}$$/\1/p' flow/part_settings.tcl)
HOLD_MODES_top := $(shell sed -n 's/^set hold_modes {\(.*\)}$$/\1/p' flow/top_settings.tcl)

$(eval $(call stage,part,floorplan,flow/floorplan_part.tcl,$(BUILD)/part/synth.v))
$(eval $(call stage,part,scan,flow/scan.tcl,$(BUILD)/part/floorplan.odb))
$(eval $(call stage,part,pdn,flow/pdn_part.tcl,$(BUILD)/part/scan.odb))
$(eval $(call stage,part,global_place,flow/global_place.tcl flow/stitch.tcl,$(BUILD)/part/pdn.odb))
$(eval $(call stage,part,place,flow/place.tcl,$(BUILD)/part/global_place.odb))

.PHONY: part-floorplan part-scan part-pdn part-global-place part-place
part-floorplan: $(BUILD)/part/floorplan.odb
part-scan: $(BUILD)/part/scan.odb
part-pdn: $(BUILD)/part/pdn.odb
part-global-place: $(BUILD)/part/global_place.odb
part-place: $(BUILD)/part/place.odb

# CI: the partition through global placement, failing on any constraint, macro or supply fault
.PHONY: ci-flow
ci-flow: $(BUILD)/part/global_place.odb
	LEVEL=part $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(BUILD)/part/ci_check.log
	@if grep -h -E '^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)' \
	    $(BUILD)/part/ci_check.log $(BUILD)/part/global_place.log; then \
	  echo "ci: a constraint matches nothing"; exit 1; fi
	@echo "ci: flow checks passed"

# Floorplan and scan targets of the placed partition
.PHONY: check-floorplan check-floorplan-fault
check-floorplan: $(BUILD)/part/place.odb
	openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Show the check failing on settings that move the pins west
check-floorplan-fault: $(BUILD)/part/place.odb
	@if CHECK_SETTINGS=tests/faults/part_settings_pins_west.tcl \
	    openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-fault: the check passed on a bad input"; exit 1; fi
	@echo "check-floorplan-fault: the check failed on the bad input, as it must"

# Clock trees, global and detailed routing, and the GDS
$(eval $(call stage,part,cts,flow/cts.tcl,$(BUILD)/part/place.odb,$(REPAIR_CORNERS)))
$(eval $(call stage,part,grt,flow/grt.tcl flow/diode_place.tcl,$(BUILD)/part/cts.odb,$(REPAIR_CORNERS)))
$(eval $(call stage,part,route,flow/route.tcl flow/diode_place.tcl flow/lef_antennas.py,$(BUILD)/part/grt.odb))
$(eval $(call stage,part,eco,flow/eco.tcl flow/eco_final.tcl flow/diode_place.tcl flow/lef_antennas.py,$(BUILD)/part/route.odb,$(REPAIR_CORNERS)))
$(BUILD)/part/final.gds: $(BUILD)/part/eco.odb flow/gds.sh | $(BUILD)/part/route_timing.txt
	LEVEL=part flow/gds.sh 2>&1 | tee $(BUILD)/part/gds.log

.PHONY: part-cts part-grt part-route part-eco part-gds
part-eco: $(BUILD)/part/eco.odb
part-cts: $(BUILD)/part/cts.odb
part-grt: $(BUILD)/part/grt.odb
part-route: $(BUILD)/part/route.odb
part-gds: $(BUILD)/part/final.gds

# Partition abstract for the top, one corner a session, from the final database and its extracted parasitics
# VIEW_SOURCE=place gives an early abstract from the placed database.
VIEW_SOURCE ?= eco
$(BUILD)/part/abstract.key: $(BUILD)/part/$(VIEW_SOURCE).odb flow/abstract.tcl flow/antenna_lef.tcl flow/lef_antennas.py flow/common.tcl constraints/rdet_part_func.sdc FORCE
	$(call key,part abstract $(VIEW_SOURCE))
$(BUILD)/part/abstract/rdet_part.lef: $(BUILD)/part/abstract.key
	for corner in slow typ fast; do \
	  LEVEL=part CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/abstract.tcl 2>&1 \
	    | tee $(BUILD)/part/abstract_$$corner.log || exit 1; \
	done

.PHONY: part-abstract part-abstract-commit
part-abstract: $(BUILD)/part/abstract/rdet_part.lef

# Copy the abstract that the build wrote to the repository, where the top's flow reads it
part-abstract-commit: $(BUILD)/part/abstract/rdet_part.lef
	mkdir -p $(PART_ABSTRACT)
	cp $(addprefix $(BUILD)/part/abstract/,rdet_part.lef rdet_part_slow.lib rdet_part_typ.lib rdet_part_fast.lib) $(PART_ABSTRACT)/
	@echo "part-abstract-commit: $(PART_ABSTRACT): $$(cd $(PART_ABSTRACT) && echo *)"

# Top stages, on the partition's views
$(eval $(call stage,top,floorplan,flow/floorplan_top.tcl,$(BUILD)/top/synth.v $(BUILD)/part/views/rdet_part.lef))
$(eval $(call stage,top,scan,flow/scan.tcl,$(BUILD)/top/floorplan.odb))
$(eval $(call stage,top,pdn,flow/pdn_top.tcl,$(BUILD)/top/scan.odb))
$(eval $(call stage,top,global_place,flow/global_place.tcl flow/stitch.tcl,$(BUILD)/top/pdn.odb))
$(eval $(call stage,top,place,flow/place.tcl,$(BUILD)/top/global_place.odb))

.PHONY: top-floorplan top-scan top-pdn top-global-place top-place
top-floorplan: $(BUILD)/top/floorplan.odb
top-scan: $(BUILD)/top/scan.odb
top-pdn: $(BUILD)/top/pdn.odb
top-global-place: $(BUILD)/top/global_place.odb
top-place: $(BUILD)/top/place.odb

# Placed timing at the slow corner and layout pictures
.PHONY: part-timing top-timing part-image top-image
part-timing top-timing: %-timing: $(BUILD)/%/place.odb
	LEVEL=$* $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD)/$*/timing.txt
# IMAGE_STAGE names the database pictured, by default the final one
IMAGE_STAGE ?= eco
part-image top-image: %-image: $(BUILD)/%/$(IMAGE_STAGE).odb
	LEVEL=$* STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 2 flow/image.tcl

# Early sign-off on each placed level
.PHONY: part-early top-early
part-early: $(BUILD)/part/place.odb
	signoff run signoff/rdet_part.toml --early $<
top-early: $(BUILD)/top/place.odb
	signoff run signoff/rdet_top.toml --early $<

# Continuous integration: function, own checks, the partition through placement, early sign-off
CI_JOBS ?= 12
CI_OUT := build/ci

.PHONY: ci ci-tools ci-lock ci-own ci-function ci-early
ci: ci-tools ci-lock ci-own ci-function ci-flow check-floorplan check-floorplan-fault ci-early
	@echo "ci: all checks passed"

ci-tools:
	@for tool in signoff yosys openroad verilator iverilog python3 klayout; do \
	  command -v $$tool >/dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done
	@echo "ci: tools found"

ci-lock:
	signoff lock

ci-own:
	python3 model/test_model.py
	bash tests/bist_stuck/run.sh
	bash tests/xprop/run.sh
	bash tests/sram_enable/run.sh
	bash tests/bridge_reset/run.sh
	$(MAKE) --no-print-directory antenna-fault

ci-function:
	signoff run signoff/rdet_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/top
	signoff run signoff/rdet_part.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/part

# The top's synthesis in CI takes the partition's committed abstract.
ci-early: $(BUILD)/part/place.odb
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/rdet_part.toml --early $(BUILD)/part/place.odb --out $(CI_OUT)/part-early
	signoff run signoff/rdet_top.toml --early $(BUILD)/top/synth.v --out $(CI_OUT)/top-early

# Top clock trees, routing and GDS
# The top's tree and repairs read the partition's timing views
PART_VIEW_LIBS := $(BUILD)/part/views/rdet_part_slow.lib $(BUILD)/part/views/rdet_part_fast.lib
$(eval $(call stage,top,cts,flow/cts.tcl flow/clock_top.tcl flow/hold_modes.tcl constraints/rdet_top_shift.sdc constraints/rdet_top_mbist.sdc $(PART_VIEW_LIBS),$(BUILD)/top/place.odb,$(REPAIR_CORNERS)))
$(eval $(call stage,top,grt,flow/grt.tcl flow/block_antennas.tcl flow/diode_place.tcl flow/hold_modes.tcl $(PART_VIEW_LIBS),$(BUILD)/top/cts.odb,$(REPAIR_CORNERS)))
$(eval $(call stage,top,route,flow/route.tcl flow/diode_place.tcl flow/lef_antennas.py,$(BUILD)/top/grt.odb))
$(eval $(call stage,top,eco,flow/eco.tcl flow/eco_modes.tcl flow/eco_final.tcl flow/diode_place.tcl flow/lef_antennas.py constraints/rdet_top_shift.sdc constraints/rdet_top_mbist.sdc $(PART_VIEW_LIBS),$(BUILD)/top/route.odb,$(REPAIR_CORNERS)))
# The router's antenna check once more on the routed repair's database, with a repair when it finds a net,
# then each mode's hold on the new wires
$(eval $(call stage,top,antenna,flow/antenna_eco.tcl flow/antenna_modes.tcl flow/diode_place.tcl flow/lef_antennas.py constraints/rdet_top_shift.sdc constraints/rdet_top_mbist.sdc $(PART_VIEW_LIBS),$(BUILD)/top/eco.odb,$(REPAIR_CORNERS)))
# The final top is that database with the fillers beside the memories removed, since the top's rows reach
# the memories' sides (the partition's rows stop at its macro halos)
$(eval $(call stage,top,final,flow/fill_clearance.tcl,$(BUILD)/top/antenna.odb))
$(BUILD)/top/final.gds: $(BUILD)/top/final.odb $(BUILD)/part/final.gds flow/gds.sh | $(BUILD)/top/route_timing.txt
	LEVEL=top flow/gds.sh 2>&1 | tee $(BUILD)/top/gds.log

# The last timing of each level's final route: every mode at the slow and fast corners, one a session. The
# level's GDS waits for all of them to pass, though it does not depend on their report's date.
ROUTE_TIMING_MODES := func shift mbist
$(BUILD)/part/route_timing.txt: $(BUILD)/part/eco.odb
$(BUILD)/top/route_timing.txt: $(BUILD)/top/final.odb $(PART_VIEW_LIBS)
$(BUILD)/part/route_timing.txt $(BUILD)/top/route_timing.txt: $(BUILD)/%/route_timing.txt: flow/route_timing.tcl \
    flow/common.tcl flow/%_settings.tcl $(foreach mode,$(ROUTE_TIMING_MODES),constraints/rdet_%_$(mode).sdc)
	@rm -f $@.tmp
	for mode in $(ROUTE_TIMING_MODES); do \
	  LEVEL=$* MODE=$$mode CORNERS="$(REPAIR_CORNERS)" $(OPENROAD_$*) flow/route_timing.tcl 2>&1 \
	    | tee $(BUILD)/$*/route_timing_$$mode.log; \
	  grep -h "^route_timing: $* $$mode \(PASS\|FAIL\)" $(BUILD)/$*/route_timing_$$mode.log >> $@.tmp; \
	done; true
	@cat $@.tmp
	@if [ "$$(grep -c ' PASS, ' $@.tmp)" != "$(words $(ROUTE_TIMING_MODES))" ]; then \
	  echo "route_timing: $* has a mode that misses or did not finish"; exit 1; fi
	mv $@.tmp $@

# Show the last timing failing on constraints with a wide hold uncertainty
.PHONY: route-timing-fault
route-timing-fault: $(BUILD)/part/eco.odb
	@if LEVEL=part MODE=func CORNERS="$(REPAIR_CORNERS)" TIMING_SDC=tests/faults/route_timing_hold_uncertainty.sdc \
	    $(OPENROAD_part) flow/route_timing.tcl 2>&1 | tee $(BUILD)/part/route_timing_fault.log; then \
	  echo "route-timing-fault: the stage passed on a bad input"; exit 1; fi
	@grep -q "^route_timing: part func FAIL" $(BUILD)/part/route_timing_fault.log
	@echo "route-timing-fault: the stage failed on the bad input, as it must"

.PHONY: top-cts top-grt top-route top-eco top-antenna top-final top-gds
top-eco: $(BUILD)/top/eco.odb
top-antenna: $(BUILD)/top/antenna.odb
top-final: $(BUILD)/top/final.odb
top-cts: $(BUILD)/top/cts.odb
top-grt: $(BUILD)/top/grt.odb
top-route: $(BUILD)/top/route.odb
top-gds: $(BUILD)/top/final.gds

# Hand-off views
include flow/views.mk

# Full sign-off: both levels to GDS, the sign-off command at each, then the project's own checks
# The partition's run stays in its default folder, where the top's levels check finds it.
# Flat timing reads the top's sign-off netlist and parasitics, so the own checks follow the sign-off runs, and
# run also when one of those fails.
.PHONY: signoff signoff-levels signoff-part signoff-top signoff-own
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-levels || failed="$$failed signoff-levels"; \
	$(MAKE) --no-print-directory signoff-own || failed="$$failed signoff-own"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: all levels and own checks ran and passed"
signoff-levels: signoff-part signoff-top

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-part: $(BUILD)/part/final.gds $(BUILD)/part/abstract/rdet_part.lef $(VIEWS)/rdet_part/rdet_part.gds
	signoff run signoff/rdet_part.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-part $(BUILD)/top/final.gds $(VIEWS)/SHA256SUMS $(PART_VIEW_FILES)
	signoff run signoff/rdet_top.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS)

# Every own check runs, and the target fails at the end if any of them failed
# The checks need the built levels only, so with make -k they also run when a sign-off run fails.
signoff-own: $(BUILD)/part/final.gds $(BUILD)/top/final.gds $(VIEWS)/SHA256SUMS
	@failed=""; \
	run() { echo "== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run scripts/flat_timing.sh; \
	LEVEL=part run openroad -no_init -exit -threads 1 scripts/physical_report.tcl; \
	LEVEL=top run openroad -no_init -exit -threads 1 scripts/physical_report.tcl; \
	run bash tests/xprop/run.sh build/flow/top/final.v build/flow/part/final.v; \
	run bash tests/scan_shift/run.sh build/flow/top/final.v build/flow/part/final.v; \
	run bash tests/sram_enable/run.sh; \
	run $(MAKE) --no-print-directory views-check; \
	run $(MAKE) --no-print-directory antenna; \
	mkdir -p build/power/final; \
	LEVEL=top CORNER=typ DB=build/flow/top/final.odb SPEF=build/power/final/rdet_top_typ.spef \
	  run openroad -no_init -exit -threads 4 tests/power/extract.tcl; \
	run bash tests/power/run.sh --top build/flow/top/final.v --part build/flow/part/final.v \
	  --top-spef build/power/final/rdet_top_typ.spef --part-spef build/flow/part/abstract/rdet_part_typ.spef; \
	if [ -n "$$failed" ]; then echo -e "signoff-own: failed:$$failed"; exit 1; fi; \
	echo "signoff-own: all own checks passed"

# The kit's antenna deck in its stricter reading (tests/antenna/run.sh) on each level's GDS; the top's
# holds the partitions' GDS
ANTENNA_OUT := build/antenna
ANTENNA_THREADS := 4
.PHONY: antenna antenna-part antenna-top antenna-fault
# Each level's diodes are listed first with the layer at which each joins its gate (flow/lef_antennas.py).
SRAM_LEFS = $(foreach m,$(shell sed -n 's/^set sram_macros {\(.*\)}$$/\1/p' flow/$(1)_settings.tcl),\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
antenna: antenna-part antenna-top
antenna-part: $(BUILD)/part/final.gds
	@mkdir -p $(ANTENNA_OUT)/part
	MODE=diodes DB=$(BUILD)/part/eco.odb REPORT=$(ANTENNA_OUT)/part/diodes.tsv BLOCK_LEFS="$(call SRAM_LEFS,part)" \
	  openroad -python -no_init -exit flow/lef_antennas.py
	tests/antenna/run.sh $< rdet_part $(ANTENNA_OUT)/part $(ANTENNA_THREADS)
antenna-top: $(BUILD)/top/final.gds
	@mkdir -p $(ANTENNA_OUT)/top
	MODE=diodes DB=$(BUILD)/top/final.odb REPORT=$(ANTENNA_OUT)/top/diodes.tsv \
	  BLOCK_LEFS="$(call SRAM_LEFS,top) $(BUILD)/part/views/rdet_part.lef" openroad -python -no_init -exit flow/lef_antennas.py
	tests/antenna/run.sh $< rdet_top $(ANTENNA_OUT)/top $(ANTENNA_THREADS)

# The deck on a small layout whose gate has 66 um2 of Metal1 on it: it must mark the gate
antenna-fault:
	mkdir -p $(ANTENNA_OUT)/fault
	$(PYTHON_EXE) tests/antenna/fault_gds.py $(ANTENNA_OUT)/fault/fault.gds
	tests/antenna/run.sh $(ANTENNA_OUT)/fault/fault.gds antenna_fault $(ANTENNA_OUT)/fault 1; \
	  rc=$$?; if [ $$rc -ne 1 ]; then echo "antenna-fault: expected the check to fail with 1, got $$rc"; exit 1; fi
	grep -q 'Ant.b_Metal1' $(ANTENNA_OUT)/fault/report.txt
	@echo "antenna-fault: the stricter deck marks the planted gate"

# Each own check failing on its planted fault; every command passes only when its check fails
.PHONY: own-faults
own-faults: $(BUILD)/part/place.odb $(BUILD)/top/place.odb
	$(MAKE) --no-print-directory antenna-fault
	bash tests/xprop/run.sh --patch tests/faults/xprop_no_hist_clear.patch --expect-fail
	bash tests/sram_enable/run.sh --patch tests/faults/sram_enable_always_on.patch --tests idle --expect-fail
	bash tests/sram_enable/run.sh --patch tests/faults/sram_enable_idle_reads.patch --tests idle --expect-fail
	bash tests/bridge_reset/run.sh --patch tests/faults/bridge_held_reset.patch --expect-fail
	scripts/flat_timing.sh --placed --modes func --corners slow --sdc tests/faults/flat_setup_uncertainty.sdc \
	  --expect-fail setup --out build/sta/flat_fault
	PHYSICAL_FAULT=tests/faults/physical_channel_wide.tcl PHYSICAL_EXPECT_FAIL="channel u_part0 to u_part1" \
	  openroad -no_init -exit -threads 1 -db build/flow/top/place.odb scripts/physical_report.tcl
	for fault in scan_open_link scan_capture_flop scan_swap_links; do \
	  bash tests/scan_shift/run.sh --fault tests/faults/$$fault.txt --expect-fail --from-db place || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan-fault
