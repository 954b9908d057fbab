# Own checks beside sign-off, run from the repository root

CHECKS_DB ?= build/rainy_avg/eco2.odb
CHECKS_CLOCK_DB ?= $(CHECKS_DB)
CHECKS_GDS ?= build/rainy_avg/eco2.gds
CHECKS_SYNTH ?= build/rainy_avg/synth.v
# Stitched netlist for the scan and four-state runs: a .v file, or a database whose netlist is written first
CHECKS_NETLIST ?= build/rainy_avg/repair.odb
# Out folders of the main sign-off run and of the idle power run
CHECKS_SIGNOFF_RUN ?= build/signoff/rainy_avg
CHECKS_IDLE_RUN ?= build/signoff/rainy_avg-idle
CHECKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKS_THREADS ?= $(or $(NUM_CORES),3)

OWN_CHECKS := check-floorplan-final check-clock-tree check-power-ratio check-current-density check-gds-layers \
  check-sdc-derates scan-shift xprop

.PHONY: own-checks $(OWN_CHECKS)

# Floorplan targets on the final database, with no cell growth to come
check-floorplan-final:
	FLOORPLAN_DB=$(CHECKS_DB) CELL_GROWTH=0 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-clock-tree:
	CLOCK_DB=$(CHECKS_CLOCK_DB) CLOCK_SPEF_DIR=$(CHECKS_SIGNOFF_RUN)/parasitics \
	  openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl

# The idle run's power check fails on its own report when it can't run, so its verdict
# is left to the script.
check-power-ratio:
	-signoff run signoff/rainy_avg_idle.toml --only power -j $(CHECKS_THREADS) --out $(CHECKS_IDLE_RUN)
	python3 scripts/check_power_ratio.py --workload $(CHECKS_SIGNOFF_RUN) --idle $(CHECKS_IDLE_RUN)

check-current-density:
	python3 scripts/check_current_density.py --ir $(CHECKS_SIGNOFF_RUN)/ir --db $(CHECKS_DB)

check-gds-layers:
	$(CHECKS_PYTHON) scripts/check_gds_layers.py $(CHECKS_GDS)

check-sdc-derates:
	DERATE_NETLIST=$(CHECKS_SYNTH) sta -no_init -no_splash -exit scripts/check_sdc_derates.tcl

scan-shift:
	NUM_CORES=$(CHECKS_THREADS) scripts/run_scan_shift.sh $(CHECKS_NETLIST)

xprop:
	scripts/run_xprop.sh $(CHECKS_NETLIST)

# Reset tearing and repeated commands at the command and status crossings, on the RTL
.PHONY: crossing-test
crossing-test:
	tests/crossings/run_crossings.sh

# Worst paths from the inputs at slow in func, with the derates and without, for the
# integration notes
INPUT_SLACK_DB ?= $(CHECKS_DB)
INPUT_SLACK_SPEF ?= $(CHECKS_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef
INPUT_SLACK_SDC ?= constraints/rainy_avg_func.sdc
INPUT_SLACK_PLATFORM ?= $(PLATFORM_DIR)
INPUT_SLACK_DIR ?= build/checks

.PHONY: input-slack
input-slack:
	INPUT_SLACK_DB=$(INPUT_SLACK_DB) INPUT_SLACK_SPEF=$(INPUT_SLACK_SPEF) INPUT_SLACK_SDC=$(INPUT_SLACK_SDC) \
	  INPUT_SLACK_DIR=$(INPUT_SLACK_DIR) INPUT_SLACK_THREADS=$(CHECKS_THREADS) PLATFORM_DIR=$(INPUT_SLACK_PLATFORM) \
	  openroad -no_init -no_splash -exit scripts/input_slack.tcl

# Worst hold across the clocks in shift at fast, for the integration notes
CROSSING_DB ?= $(CHECKS_DB)
CROSSING_SPEF ?= $(CHECKS_SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef

.PHONY: crossing-hold
crossing-hold:
	CROSSING_DB=$(CROSSING_DB) CROSSING_SPEF=$(CROSSING_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -no_splash -exit scripts/crossing_hold.tcl

# Every check runs, and the target fails if any did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Excerpts for chip integration from the final layout and a whole sign-off run. The
# timing and layout groups can come from separate out folders of a split run.
INTEGRATION_DIR ?= build/rainy_avg/reports/integration
INTEGRATION_TIMING_RUN ?= $(CHECKS_SIGNOFF_RUN)
INTEGRATION_LAYOUT_RUN ?= $(CHECKS_SIGNOFF_RUN)
INTEGRATION_PLATFORM ?= build/platform/ihp-sg13g2
INTEGRATION_ALLOW_OTHER_DB ?= no
INTEGRATION_LOGS := $(INTEGRATION_DIR)/logs

.PHONY: integration-reports
integration-reports:
	@test -f $(CHECKS_DB) || { echo "integration-reports: no database $(CHECKS_DB) (set CHECKS_DB)"; exit 1; }
	rm -f $(INTEGRATION_DIR)/*.txt $(INTEGRATION_LOGS)/*.log
	mkdir -p $(INTEGRATION_LOGS)
	-CLOCK_DB=$(CHECKS_DB) openroad -no_init -no_splash -exit scripts/report_clock_layers.tcl \
	  > $(INTEGRATION_LOGS)/clock_layers.log 2>&1
	-CLOCK_DB=$(CHECKS_DB) CLOCK_SPEF_DIR=$(INTEGRATION_TIMING_RUN)/parasitics PLATFORM_DIR=$(INTEGRATION_PLATFORM) \
	  openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl > $(INTEGRATION_LOGS)/clock_tree.log 2>&1
	-python3 scripts/check_current_density.py --ir $(INTEGRATION_LAYOUT_RUN)/ir --db $(CHECKS_DB) \
	  --lef $(INTEGRATION_PLATFORM)/lef/sg13g2_tech.lef --work $(INTEGRATION_DIR)/work \
	  > $(INTEGRATION_LOGS)/current_density.log 2>&1
	python3 scripts/integration_reports.py --db $(CHECKS_DB) --timing-run $(INTEGRATION_TIMING_RUN) \
	  --layout-run $(INTEGRATION_LAYOUT_RUN) --clock-layers $(INTEGRATION_LOGS)/clock_layers.log \
	  --clock-tree $(INTEGRATION_LOGS)/clock_tree.log --current-density $(INTEGRATION_LOGS)/current_density.log \
	  $(if $(filter yes,$(INTEGRATION_ALLOW_OTHER_DB)),--allow-other-db) --out $(INTEGRATION_DIR)

# Clock network power at typical by tree level, on a sign-off run's layout, typical
# extraction and workload activity. An empty CLOCK_POWER_SPEF estimates the wires from
# placement instead. The run's instance powers are compared only when the database,
# extraction and activity are all the run's own.
CLOCK_POWER_RUN ?= $(CHECKS_SIGNOFF_RUN)
CLOCK_POWER_DB ?= $(CLOCK_POWER_RUN)/layout/final.odb
CLOCK_POWER_SPEF ?= $(CLOCK_POWER_RUN)/parasitics/typ_1p20V_25C.spef
CLOCK_POWER_ACTIVITY ?= $(CLOCK_POWER_RUN)/activity/activity.tcl
CLOCK_POWER_PORTS ?= $(CLOCK_POWER_RUN)/power/ports.sdc
CLOCK_POWER_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(CLOCK_POWER_RUN)/power/macro0.lib
CLOCK_POWER_PLATFORM ?= $(PLATFORM_DIR)
CLOCK_POWER_INSTANCES ?= $(if $(and $(filter $(CLOCK_POWER_RUN)/layout/final.odb,$(CLOCK_POWER_DB)), \
  $(filter $(CLOCK_POWER_RUN)/parasitics/typ_1p20V_25C.spef,$(CLOCK_POWER_SPEF)), \
  $(filter $(CLOCK_POWER_RUN)/activity/activity.tcl,$(CLOCK_POWER_ACTIVITY))),$(CLOCK_POWER_RUN)/power/instances.tsv)
CLOCK_POWER_OUT ?= build/rainy_avg/reports/clock_power

.PHONY: clock-power
clock-power:
	CLOCK_POWER_DB=$(CLOCK_POWER_DB) CLOCK_POWER_SPEF=$(CLOCK_POWER_SPEF) \
	  CLOCK_POWER_ACTIVITY=$(CLOCK_POWER_ACTIVITY) CLOCK_POWER_PORTS=$(CLOCK_POWER_PORTS) \
	  CLOCK_POWER_LIBS="$(CLOCK_POWER_LIBS)" CLOCK_POWER_PLATFORM=$(CLOCK_POWER_PLATFORM) \
	  CLOCK_POWER_INSTANCES=$(CLOCK_POWER_INSTANCES) CLOCK_POWER_OUT=$(CLOCK_POWER_OUT) \
	  CLOCK_POWER_THREADS=$(NUM_CORES) $(PIN) openroad -no_init -no_splash -exit scripts/clock_power.tcl
