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

FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/config.mk
SDC_DEPS := $(SDC_FILE) $(wildcard constraints/*.sdc)

export DESIGN DIV_BITS CLOCK_PERIOD_PS CLOCK_GATE_MIN_FLOPS NUM_CORES FLOW_HOME PLATFORM_DIR SDC_FILE
export OUT_DIR := $(OUT)
export RTL

PLATFORM_TECH := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STAGES := floorplan macros pins scan pdn place chains repair route_estimate

.PHONY: all platform synth $(STAGES) ci-flow check-floorplan place-image clean

all: repair

# Long-life platform copy
platform: $(PLATFORM_TECH)
$(PLATFORM_TECH): scripts/make_platform.py
	$(PYTHON) scripts/make_platform.py $(PLATFORM_DIR)

# Synthesis
synth: $(OUT)/synth.v
$(OUT)/synth.v: $(RTL) flow/synth.tcl $(PLATFORM_TECH)
	@mkdir -p $(LOGS)
	$(PIN) $(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; false)
	@grep '^synth:' $(LOGS)/synth.log

# OpenROAD stages, each from the database before it
define stage
$(1): $(OUT)/$(1).odb
$(OUT)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_COMMON) $(SDC_DEPS)
	@mkdir -p $(LOGS)
	$(PIN) $(OPENROAD) -no_init -exit flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; false)
endef

$(eval $(call stage,floorplan,$(OUT)/synth.v))
$(eval $(call stage,macros,$(OUT)/floorplan.odb))
$(eval $(call stage,pins,$(OUT)/macros.odb))
$(eval $(call stage,scan,$(OUT)/pins.odb))
$(eval $(call stage,pdn,$(OUT)/scan.odb))
$(eval $(call stage,place,$(OUT)/pdn.odb))
$(eval $(call stage,chains,$(OUT)/place.odb))
$(eval $(call stage,repair,$(OUT)/chains.odb))
$(eval $(call stage,route_estimate,$(OUT)/repair.odb))

# Clock tree, routing and fill, each from the database before it
BACKEND := flow/backend.tcl
.PHONY: cts grt drt final eco eco2 gds final-image
$(eval $(call stage,cts,$(OUT)/repair.odb $(BACKEND)))
$(eval $(call stage,grt,$(OUT)/cts.odb $(BACKEND)))
$(eval $(call stage,drt,$(OUT)/grt.odb $(BACKEND)))
$(eval $(call stage,final,$(OUT)/drt.odb $(BACKEND)))

# Hold repair on the routed database, the last stage before sign-off
$(eval $(call stage,eco,$(OUT)/final.odb $(BACKEND)))
$(eval $(call stage,eco2,$(OUT)/eco.odb $(BACKEND) flow/eco.tcl))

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
define gds_rule
$(OUT)/$(1).gds: $(OUT)/$(1).odb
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
endef

gds: $(OUT)/eco2.gds
$(eval $(call gds_rule,final))
$(eval $(call gds_rule,eco))
$(eval $(call gds_rule,eco2))

# Picture of the routed layout
final-image: $(OUT)/final.odb
	IMAGE_DB=$(OUT)/final.odb IMAGE_FILE=$(OUT)/reports/final.png IMAGE_HIDE="Nets/Power Nets/Ground" \
	  QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -no_init -gui -exit scripts/layout_image.tcl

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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci_function
	$(MAKE) ci-flow
	$(MAKE) scan-shift CHECKS_NETLIST=$(OUT)/repair.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(OUT)/repair.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/ci_early

include mk/checks.mk

# Whole sign-off on the final layout, recorded in runs/signoff.csv, then the project's
# own checks; fails if either fails
signoff: $(OUT)/eco2.gds
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_NETLIST=$(OUT)/eco2.v CHECKS_DB=$(OUT)/eco2.odb CHECKS_GDS=$(OUT)/eco2.gds || status=1; \
	exit $$status

# README picture of the final layout, supplies hidden, 720 pixels wide and quantized
.PHONY: layout-picture
layout-picture: $(OUT)/eco2.odb
	IMAGE_DB=$(OUT)/eco2.odb IMAGE_FILE=$(OUT)/reports/final_small.png IMAGE_WIDTH=720 \
	  IMAGE_HIDE="Nets/Power Nets/Ground" QT_QPA_PLATFORM=offscreen $(PIN) $(OPENROAD) -no_init -gui -exit scripts/layout_image.tcl
	convert $(OUT)/reports/final_small.png -colors 48 -strip runs/layout.png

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
