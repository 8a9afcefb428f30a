# Gouveia-SAU build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad

# Four threads a job; run at most two jobs (make -j2) to stay within eight threads
FLOW_THREADS ?= 4
BUILD := build/flow
export FLOW_HOME FLOW_THREADS
export FLOW_BUILD_ROOT := $(BUILD)

LEVELS := sau_bank sau_pack sau
PARTITIONS := sau_bank sau_pack
RTL := $(wildcard rtl/*.sv)
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: all flow synth pictures $(LEVELS) ci-flow ci-catches ci-gate-catches check-floorplan check-floorplan-catches \
	clean-flow

all: flow

flow: $(LEVELS)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

$(PARTITIONS): %: $(BUILD)/%/place.odb $(BUILD)/%/views/done
sau: $(BUILD)/sau/place.odb

# Kit Liberty files, unzipped once into the build folder
$(BUILD)/lib/.unzipped:
	mkdir -p $(@D)
	for file in $(KIT_LIB)/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,FF,TT}_nldm_2*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > $(@D)/$$name ;; *) cp $$file $(@D)/$$name ;; esac; \
	done
	touch $@

# Scripts and settings that every stage reads
COMMON = flow/lib/platform.tcl flow/lib/open.tcl flow/$$*/setup.tcl
PARTITION_VIEWS = $$(if $$(filter sau,$$*),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/done))

run_stage = mkdir -p $(@D) && FLOW_LEVEL=$* FLOW_BUILD=$(@D) \
	$(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(@D)/$(1).log flow/lib/$(1).tcl

# Synthesis
$(BUILD)/%/synth.v: $(RTL) flow/lib/synth.tcl flow/lib/platform.tcl flow/%/setup.tcl | $(BUILD)/lib/.unzipped
	mkdir -p $(@D)
	FLOW_LEVEL=$* FLOW_BUILD=$(@D) $(YOSYS) -q -l $(@D)/synth.log -c flow/lib/synth.tcl

# Floorplan: scan flip-flops, outline, macros, partitions, blockages and pins
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/%/floorplan.tcl \
		constraints/%_func.sdc $(COMMON) $(PARTITION_VIEWS)
	$(call run_stage,floorplan)

# Tap cells and end caps
$(BUILD)/%/tap.odb: $(BUILD)/%/floorplan.odb flow/lib/tap.tcl $(COMMON)
	$(call run_stage,tap)

# Power grid
$(BUILD)/%/pdn.odb: $(BUILD)/%/tap.odb flow/lib/pdn.tcl $(COMMON)
	$(call run_stage,pdn)

# Global placement and scan stitching
$(BUILD)/%/global_place.odb: $(BUILD)/%/pdn.odb flow/lib/global_place.tcl flow/lib/scan.tcl constraints/%_func.sdc $(COMMON)
	$(call run_stage,global_place)

# Repair, detailed placement and reports
$(BUILD)/%/place.odb: $(BUILD)/%/global_place.odb flow/lib/place.tcl constraints/%_func.sdc $(COMMON)
	$(call run_stage,place)

# Clock tree, with setup and hold repair; not part of the placement flow yet
$(BUILD)/%/cts.odb: $(BUILD)/%/place.odb flow/lib/cts.tcl flow/%/clock.tcl constraints/%_func.sdc $(COMMON)
	$(call run_stage,cts)

# Abstract and timing views of a placed partition, read by the top
$(BUILD)/%/views/done: $(BUILD)/%/place.odb flow/lib/views.tcl constraints/%_func.sdc $(COMMON)
	FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) -log $(BUILD)/$*/views.log \
	  flow/lib/views.tcl
	touch $@

# Layout pictures of the placed levels for the run records
pictures: $(foreach level,$(LEVELS),runs/$(level)_place.png)

runs/%_place.png: $(BUILD)/%/place.odb flow/lib/picture.tcl
	FLOW_LEVEL=$* FLOW_BUILD=$(BUILD)/$* FLOW_PICTURE=$@ FLOW_PIXELS_PER_UM=$(if $(filter sau,$*),2,4) \
	  $(OPENROAD) -exit -no_init -threads 1 -log $(BUILD)/$*/picture.log flow/lib/picture.tcl

# Continuous integration: the bank through global placement, held to its constraints, macros, supplies and floorplan
ci-flow: $(BUILD)/sau_bank/global_place.odb
	for mode in func shift; do \
	  FLOW_LEVEL=sau_bank FLOW_BUILD=$(BUILD)/sau_bank FLOW_MODE=$$mode $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) \
	    -log $(BUILD)/sau_bank/ci_gate_$$mode.log flow/lib/ci_gate.tcl || exit 1; \
	done
	FLOW_LEVEL=sau_bank FLOW_BUILD=$(BUILD)/sau_bank FLOW_ODB=$(BUILD)/sau_bank/global_place.odb $(OPENROAD) -exit -no_init \
	  -threads 1 -log $(BUILD)/sau_bank/ci_floorplan.log scripts/check_floorplan.tcl

# Show that both checks fail on each bad input in tests/cases
ci-catches: ci-gate-catches check-floorplan-catches

ci-gate-catches: $(BUILD)/sau_bank/global_place.odb
	for case in tests/cases/gate_*; do \
	  log=$(BUILD)/sau_bank/$$(basename $$case).log; \
	  expected=$$(sed -n 's/^# Expect: //p' $$case); \
	  if FLOW_LEVEL=sau_bank FLOW_BUILD=$(BUILD)/sau_bank FLOW_MODE=func FLOW_CASE=$$case \
	      $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/lib/ci_gate.tcl > $$log 2>&1; then \
	    echo "gate missed $$case"; exit 1; \
	  fi; \
	  grep -q -E "FAIL: .*$$expected" $$log || { echo "gate failed on $$case without '$$expected'"; exit 1; }; \
	  echo "gate caught $$case"; \
	done

check-floorplan-catches: $(BUILD)/sau_bank/global_place.odb
	FLOW_ODB=$(BUILD)/sau_bank/global_place.odb FLOW_BAD_ODB=$(BUILD)/sau_bank/bad_floorplan.odb \
	  $(OPENROAD) -exit -no_init -threads 1 tests/cases/floorplan_bad_bank.tcl > $(BUILD)/sau_bank/bad_floorplan.log 2>&1
	if FLOW_LEVEL=sau_bank FLOW_BUILD=$(BUILD)/sau_bank FLOW_ODB=$(BUILD)/sau_bank/bad_floorplan.odb \
	    $(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(BUILD)/sau_bank/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check missed tests/cases/floorplan_bad_bank.tcl"; exit 1; \
	fi
	grep "^FAIL" $(BUILD)/sau_bank/check_floorplan_bad.log
	echo "floorplan check caught tests/cases/floorplan_bad_bank.tcl"

# Floorplan and scan targets of every placed level
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.odb)
	for level in $(LEVELS); do \
	  FLOW_LEVEL=$$level FLOW_BUILD=$(BUILD)/$$level $(OPENROAD) -exit -no_init -threads 1 \
	    -log $(BUILD)/$$level/check_floorplan.log scripts/check_floorplan.tcl || exit 1; \
	done

# Targets of the other parts of the project (test, model, bench) go below this line

# Continuous integration: benches and mutants at every level, the bank through global placement, early checks
.PHONY: ci model
ci:
	bash scripts/ci.sh

# Protocol models in Murphi, outside CI
model:
	bash model/murphi/run.sh


clean-flow:
	rm -rf $(BUILD)
