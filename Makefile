# Rainy-AVG implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

# Threads, pinned
NUM_CORES ?= 8
FIRST_CORE ?= 0
CPU_LIST := $(FIRST_CORE)-$(shell echo $$(($(FIRST_CORE) + $(NUM_CORES) - 1)))
PIN := taskset -c $(CPU_LIST)

# Tools and paths
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
BUILD := build
PLATFORM_DIR := $(BUILD)/platform/ihp-sg13g2
OUT := $(BUILD)/$(DESIGN)
LOGS := $(OUT)/logs

FLOW_COMMON := flow/common.tcl flow/settings.tcl
SDC_DEPS := $(sort $(SDC_FILE) $(wildcard constraints/*.sdc))

export DESIGN DIV_BITS CLOCK_PERIOD_PS CLOCK_GATE_MIN_FLOPS NUM_CORES FLOW_HOME PLATFORM_DIR SDC_FILE
export OUT_DIR := $(OUT)
export RTL

PLATFORM_TECH := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STAGES := floorplan macros pins scan pdn place chains repair route_estimate

.PHONY: all platform synth $(STAGES) ci-flow check-floorplan place-image clean

all: repair

# Input stamps
# A step is redone when the hash of its inputs differs from the one recorded by its last
# good run. The dates of its sources don't count, and a fresh checkout over a kept build
# redoes nothing. The hash covers the files and settings that the step reads and the
# hash of the step before it, which makes a change redo its own step and every later
# one. Thread count and core pinning are left out. A build made before stamps were
# recorded is redone once from the platform copy, or can be marked current with make -t
# when it is known to come from this checkout.
STAMPS := $(OUT)/stamps
input_hash = $(if $(1),$(shell scripts/input_hash.sh $(2) -- 'after=$(1)' $(foreach name,$(3),'$(name)=$($(name))')))
stale = $(if $(2),$(if $(filter $(2),$(file <$(1))),,FORCE),missing-inputs)
make_flags = $(firstword -$(MAKEFLAGS))
dry_run = $(findstring n,$(make_flags))$(findstring q,$(make_flags))
# The recording line is marked + in each recipe, so that make -t records the hash as
# well. It is empty under make -n and -q.
record = @$(if $(dry_run),,mkdir -p $(dir $(1)) && echo $(2) > $(1))

.PHONY: FORCE missing-inputs
FORCE:
missing-inputs:
	@echo "inputs of a step could not be read, see the input_hash message above"; false

# Long-life platform copy
PLATFORM_HASH := $(call input_hash,kit,scripts/make_platform.py $(FLOW_HOME)/platforms/ihp-sg13g2)
platform: $(PLATFORM_TECH)
$(PLATFORM_TECH): $(call stale,$(PLATFORM_DIR).sha256,$(PLATFORM_HASH))
	@rm -f $(PLATFORM_DIR).sha256
	$(PYTHON) scripts/make_platform.py $(PLATFORM_DIR)
	+$(call record,$(PLATFORM_DIR).sha256,$(PLATFORM_HASH))

# Synthesis
# The platform copy is order-only. Its contents are in the hash chain, and a copy made
# again from the same kit need not redo synthesis.
SYNTH_INPUTS := $(RTL) flow/synth.tcl $(FLOW_HOME)/scripts/abc_area.script \
  $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
SYNTH_SETTINGS := DESIGN RTL DIV_BITS CLOCK_PERIOD_PS CLOCK_GATE_MIN_FLOPS
synth_HASH := $(call input_hash,$(PLATFORM_HASH),$(SYNTH_INPUTS),$(SYNTH_SETTINGS))
synth: $(OUT)/synth.v
$(OUT)/synth.v: $(call stale,$(STAMPS)/synth.sha256,$(synth_HASH)) | $(PLATFORM_TECH)
	@rm -f $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	$(PIN) $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; false)
	@grep '^synth:' $(LOGS)/synth.log
	+$(call record,$(STAMPS)/synth.sha256,$(synth_HASH))

# OpenROAD stages, each from the output of the stage before it
# The floorplan size and the ECO's source and target are taken from the environment
# when they are set there.
STAGE_SETTINGS := DESIGN SDC_FILE
define stage
$(1)_HASH := $$(call input_hash,$$($(basename $(2))_HASH),flow/$(1).tcl $(FLOW_COMMON) $(SDC_DEPS) $(3),$(STAGE_SETTINGS) $(4))
$(1): $(OUT)/$(1).odb
$(OUT)/$(1).odb: $(OUT)/$(2) $$(call stale,$(STAMPS)/$(1).sha256,$$($(1)_HASH))
	@rm -f $(STAMPS)/$(1).sha256
	@mkdir -p $(LOGS)
	$(PIN) $(OPENROAD) -no_init -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; false)
	+$$(call record,$(STAMPS)/$(1).sha256,$$($(1)_HASH))
endef

$(eval $(call stage,floorplan,synth.v,,CORE_WIDTH CORE_HEIGHT))
$(eval $(call stage,macros,floorplan.odb))
$(eval $(call stage,pins,macros.odb))
$(eval $(call stage,scan,pins.odb))
$(eval $(call stage,pdn,scan.odb))
$(eval $(call stage,place,pdn.odb))
$(eval $(call stage,chains,place.odb))
$(eval $(call stage,repair,chains.odb))
$(eval $(call stage,route_estimate,repair.odb))

# Clock tree, routing and fill, each from the database before it
BACKEND := flow/backend.tcl
.PHONY: cts grt drt final eco eco2 gds final-image
$(eval $(call stage,cts,repair.odb,$(BACKEND)))
$(eval $(call stage,grt,cts.odb,$(BACKEND)))
$(eval $(call stage,drt,grt.odb,$(BACKEND)))
$(eval $(call stage,final,drt.odb,$(BACKEND)))

# Hold repair on the routed database, the last stage before sign-off
$(eval $(call stage,eco,final.odb,$(BACKEND) flow/clock_wires.tcl flow/trunk_access.tcl,ECO_FROM ECO_TO))
$(eval $(call stage,eco2,eco.odb,$(BACKEND) flow/eco.tcl flow/clock_wires.tcl flow/trunk_access.tcl))

# GDS from the final DEF
# KLayout finds the technology file's LEFs relative to the DEF's folder, so that file
# is written there, and other paths are absolute. A DEF streamed without its LEFs loses
# its vias with only a warning, so every warning stops the build but the unmapped
# placement blockages and the SRAM's bit-cell views, which are empty in the kit.
KLAYOUT ?= klayout
GDS_LEFS := $(PLATFORM_TECH) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
GDS_CELLS := $(abspath $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds)
GDS_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
GDS_INPUTS := $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py
GDS_SETTINGS := DESIGN GDS_EMPTY
define gds_rule
$(1)_gds_HASH := $$(call input_hash,$$($(1)_HASH),$(GDS_INPUTS),$(GDS_SETTINGS))
$(OUT)/$(1).gds: $(OUT)/$(1).odb $$(call stale,$(STAMPS)/$(1)_gds.sha256,$$($(1)_gds_HASH)) | $(PLATFORM_TECH)
	@rm -f $(STAMPS)/$(1)_gds.sha256
	@mkdir -p $(LOGS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(OUT)/$(1).lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT) \
	  --map-files $(abspath $(PLATFORM_DIR)/sg13g2.map)
	GDS_ALLOW_EMPTY='$$(GDS_EMPTY)' $(PIN) $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(abspath $(OUT)/$(1).def) -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$(abspath $(OUT)/$(1).gds) -rd tech_file=$(abspath $(OUT)/$(1).lyt) \
	  -rd layer_map=$(abspath $(PLATFORM_DIR)/sg13g2.map) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/gds_$(1).log 2>&1 || (tail -30 $(LOGS)/gds_$(1).log; false)
	@if grep -i "warning\|error" $(LOGS)/gds_$(1).log | grep -v "No mapping for purpose 'BLOCKAGE'" \
	  | grep -v "Matches GDS_ALLOW_EMPTY" | grep .; then rm -f $(OUT)/$(1).gds; false; fi
	+$$(call record,$(STAMPS)/$(1)_gds.sha256,$$($(1)_gds_HASH))
endef

gds: $(OUT)/eco2.gds
$(eval $(call gds_rule,final))
$(eval $(call gds_rule,eco))
$(eval $(call gds_rule,eco2))

# Picture of the routed layout
final-image: $(OUT)/final.odb
	IMAGE_DB=$(OUT)/final.odb IMAGE_FILE=$(OUT)/reports/final.png IMAGE_HIDE="Nets/Power Nets/Ground" \
	  QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -no_init -gui -exit scripts/layout_image.tcl

# Clock wires of one routed stage against another's, as the ECO rounds compare them
# The databases are taken as they are: this target builds none of them.
CLOCK_WIRES_BEFORE ?= final
CLOCK_WIRES_AFTER ?= eco
.PHONY: compare-clock-wires
compare-clock-wires:
	@mkdir -p $(OUT)/reports
	CLOCK_WIRES_STEP=record CLOCK_WIRES_DB=$(OUT)/$(CLOCK_WIRES_BEFORE).odb \
	  CLOCK_WIRES_RECORD=$(OUT)/reports/$(CLOCK_WIRES_BEFORE)_clock_wires.txt \
	  $(PIN) $(OPENROAD) -no_init -exit scripts/compare_clock_wires.tcl
	CLOCK_WIRES_STEP=compare CLOCK_WIRES_DB=$(OUT)/$(CLOCK_WIRES_AFTER).odb \
	  CLOCK_WIRES_RECORD=$(OUT)/reports/$(CLOCK_WIRES_BEFORE)_clock_wires.txt \
	  CLOCK_WIRES_REPORT=$(OUT)/reports/$(CLOCK_WIRES_AFTER)_vs_$(CLOCK_WIRES_BEFORE)_clock_wires.rpt \
	  $(PIN) $(OPENROAD) -no_init -exit scripts/compare_clock_wires.tcl

# Worst setup paths of a later stage against an earlier one, with the cells that the
# later stage added, resized or moved on them (scripts/setup_paths.tcl); no build
# prerequisites, the two databases and their slow SPEFs must exist
SETUP_PATHS_EARLIER ?= final
SETUP_PATHS_LATER ?= eco2
SETUP_PATHS_COUNT ?= 20
.PHONY: setup-paths
setup-paths:
	SETUP_PATHS_STEP=later SETUP_PATHS_STAGE=$(SETUP_PATHS_LATER) SETUP_PATHS_COUNT=$(SETUP_PATHS_COUNT) \
	  SETUP_PATHS_DIR=$(OUT)/reports/setup_paths_$(SETUP_PATHS_LATER)_vs_$(SETUP_PATHS_EARLIER) \
	  $(PIN) $(OPENROAD) -no_init -exit scripts/setup_paths.tcl
	SETUP_PATHS_STEP=earlier SETUP_PATHS_STAGE=$(SETUP_PATHS_EARLIER) \
	  SETUP_PATHS_DIR=$(OUT)/reports/setup_paths_$(SETUP_PATHS_LATER)_vs_$(SETUP_PATHS_EARLIER) \
	  $(PIN) $(OPENROAD) -no_init -exit scripts/setup_paths.tcl
	cat $(OUT)/reports/setup_paths_$(SETUP_PATHS_LATER)_vs_$(SETUP_PATHS_EARLIER)/table.txt

# Floorplan targets on the legal placement
check-floorplan: $(OUT)/repair.odb
	FLOORPLAN_DB=$(OUT)/repair.odb $(PIN) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Picture of the placement, supply nets hidden
place-image: $(OUT)/repair.odb
	IMAGE_DB=$(OUT)/repair.odb IMAGE_FILE=$(OUT)/reports/place.png IMAGE_HIDE="Nets/Power Nets/Ground" \
	  QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -no_init -gui -exit scripts/layout_image.tcl

# Continuous integration: through placement, its repair and the floorplan check
ci-flow: check-floorplan

clean:
	rm -rf $(OUT)

# Checks
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/rainy_avg.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: model-test bench early ci signoff

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

early: $(OUT)/repair.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(OUT)/repair.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

# Continuous integration, the README's test command
ci:
	$(SIGNOFF) lock
	$(MAKE) model-test
	$(MAKE) crossing-test
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) ci-flow
	$(MAKE) scan-shift CHECKS_NETLIST=$(OUT)/repair.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(OUT)/repair.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci_early

include mk/checks.mk

# Whole sign-off on the final layout, recorded in runs/signoff.csv, then the project's
# own checks; fails if either fails
# The recipe calls make, which makes make -n, -q and -t run it as well. The sign-off run
# is only echoed then.
signoff: $(OUT)/eco2.gds
	@status=0; \
	$(if $(dry_run)$(findstring t,$(make_flags)),echo )$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_NETLIST=$(OUT)/eco2.v CHECKS_DB=$(OUT)/eco2.odb CHECKS_GDS=$(OUT)/eco2.gds || status=1; \
	exit $$status

# README picture of the final layout: macros, each unit's cells and the clock trunk
.PHONY: layout-picture
layout-picture: $(OUT)/eco2.odb
	IMAGE_DB=$(OUT)/eco2.odb IMAGE_FILE=runs/layout.png IMAGE_WIDTH=720 \
	  QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -no_init -gui -exit scripts/layout_picture.tcl

# Hand-off views: GDS, LEF, netlists, SDC per mode, and Liberty and SPEF per corner.
# Each Liberty model is written in a session of its own corner, so that no view
# takes another corner's delays.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
HANDOFF_RUN = $(PIN) $(OPENROAD) -no_init -exit flow/handoff.tcl > $(LOGS)/handoff_$(1).log 2>&1 \
  || { tail -20 $(LOGS)/handoff_$(1).log; exit 1; }
.PHONY: handoff
handoff: $(OUT)/eco2.gds
	rm -rf $(OUT)/handoff
	@mkdir -p $(LOGS) $(OUT)/handoff
	HANDOFF_STEP=layout $(call HANDOFF_RUN,layout)
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_STEP=constraints HANDOFF_MODE=$$mode HANDOFF_SDC=constraints/$(DESIGN)_$$mode.sdc \
	    $(call HANDOFF_RUN,$$mode); \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=timing HANDOFF_CORNER=$$corner $(call HANDOFF_RUN,$$corner); \
	done
	cp $(OUT)/eco2.gds $(OUT)/handoff/$(DESIGN).gds
	@ls -l $(OUT)/handoff
