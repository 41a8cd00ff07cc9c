# radar_detector build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.PHONY: help
help:
	@echo "Physical flow:"
	@echo "  make synth       ORFS synthesis at the slow corner"
	@echo "  make floorplan   outline, macros, pins, taps, power grid, scan flops"
	@echo "  make place       global placement, scan chains, detailed placement, timing"
	@echo "  make flow-ci     through global placement, with the constraint and layout checks"
	@echo "  make congestion  global route estimate on the placed design"

# ---------------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------------

include flow/settings.mk

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
FLOW_BUILD := build/flow
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports

# RTL sources from design.json, unless given on the command line
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Stage results
SYNTH_NETLIST := $(FLOW_BUILD)/1_synth.v
FLOORPLAN_DB := $(FLOW_BUILD)/2_floorplan.odb
GLOBAL_PLACE_DB := $(FLOW_BUILD)/3_1_global_place.odb
DETAIL_PLACE_DB := $(FLOW_BUILD)/3_2_detail_place.odb
PLACE_REPORT := $(FLOW_REPORTS)/3_place_timing.rpt
FLOW_CI_STAMP := $(FLOW_BUILD)/flow_ci.ok

# Settings read by the own Tcl stages
export FLOW_HOME DESIGN_NAME PLATFORM FLOW_THREADS ASAP7_USE_VT DONT_USE_CELLS
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_CHANNEL MACRO_HALO PIN_ORDER_FILE
export POWER_PIN_LAYER PLACE_DENSITY SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SDC_FUNC SDC_SHIFT FLOW_BUILD FLOW_REPORTS
export CLOCK_ROUTING_LAYERS MACRO_CLOCK_LEAD MACRO_CLOCK_LEADS SETUP_MARGIN HOLD_MARGIN ROUTING_ADJUSTMENT ROUTE_ITERATIONS ECO_HOLD_MARGIN ECO_SHIFT_HOLD_MARGIN ECO_SETUP_MARGIN ECO_MAX_WIRE_LENGTH ECO_SKEW_SLACK ECO_ROUTE_ITERATIONS CLOCK_VT SWAP_SETUP_MARGIN

# A stage reruns only when the digest of its inputs changes: the stamp is rewritten
# only then, so dates from a checkout or a copy do not matter.
# $(1): input files, $(2): names of the settings that the stage reads
define digest
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# $(1): stage script, $(2): log name, $(3): settings for this run only, $(4): threads if not FLOW_THREADS
define run_openroad
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "openroad $(1) $(3)"
	@start=$$(date +%s); \
	$(3) FLOW_THREADS=$(or $(4),$(FLOW_THREADS)) $(OPENROAD) -no_init -no_splash -threads $(or $(4),$(FLOW_THREADS)) -exit -log $(FLOW_LOGS)/$(2).log $(1) > /dev/null \
		|| { grep -E '^\[(ERROR|WARNING)|^Error' $(FLOW_LOGS)/$(2).log | tail -20; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

.PHONY: synth floorplan place flow-ci FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(DETAIL_PLACE_DB) $(PLACE_REPORT)
flow-ci: $(FLOW_CI_STAMP)

# Synthesis (ORFS)
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
SYNTH_SETTINGS := DESIGN_NAME PLATFORM SYNTH_CORNER ASAP7_USE_VT SYNTH_ARGS ABC_AREA DONT_USE_CELLS

$(FLOW_BUILD)/synth.digest: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json has no file list"; exit 1; }
	$(call digest,$(RTL_FILES) $(SDC_FUNC) flow/config.mk flow/synth_canonicalize.tcl,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.digest
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -rf $(ORFS_WORK)
	@start=$$(date +%s); \
	$(ORFS) synth > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -30 $(FLOW_LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth: $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
	cp $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base/synth_stat.txt $(FLOW_REPORTS)/1_synth_stat.txt
	@awk '$$NF ~ /_ASAP7_75t_/ { total += $$1; if ($$NF ~ /_SL$$/) slvt += $$1 } \
		END { printf "1_synth: %d cells, %.1f%% SLVT\n", total, 100 * slvt / total }' $(FLOW_REPORTS)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan
FLOORPLAN_SETTINGS := DESIGN_NAME ASAP7_USE_VT DONT_USE_CELLS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN CORE_WIDTH CORE_HEIGHT \
	MACRO_CHANNEL MACRO_HALO POWER_PIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(SDC_FUNC) $(PIN_ORDER_FILE) flow/platform.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl

$(FLOW_BUILD)/floorplan.digest: FORCE $(SYNTH_NETLIST)
	$(call digest,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DB): $(FLOW_BUILD)/floorplan.digest $(SYNTH_NETLIST)
	$(call run_openroad,flow/floorplan.tcl,2_floorplan)

# Placement
PLACE_SETTINGS := DESIGN_NAME ASAP7_USE_VT DONT_USE_CELLS PLACE_DENSITY SCAN_CHAINS MACRO_CHANNEL
GLOBAL_PLACE_INPUTS := $(FLOORPLAN_DB) $(SDC_FUNC) flow/platform.tcl flow/global_place.tcl flow/scan.tcl
SPARES_DB := $(FLOW_BUILD)/3_1_spares.odb
SPARES_INPUTS := $(GLOBAL_PLACE_DB) flow/platform.tcl flow/spares.tcl flow/spare_plan.tcl
DETAIL_PLACE_INPUTS := $(SPARES_DB) $(SDC_FUNC) flow/platform.tcl flow/detail_place.tcl

$(FLOW_BUILD)/global_place.digest: FORCE $(FLOORPLAN_DB)
	$(call digest,$(GLOBAL_PLACE_INPUTS),$(PLACE_SETTINGS))

$(GLOBAL_PLACE_DB): $(FLOW_BUILD)/global_place.digest $(FLOORPLAN_DB)
	$(call run_openroad,flow/global_place.tcl,3_1_global_place)

# Spare cells in clusters over the standard-cell area, before legalization
.PHONY: spares
spares: $(SPARES_DB)

$(FLOW_BUILD)/spares.digest: FORCE $(GLOBAL_PLACE_DB)
	$(call digest,$(SPARES_INPUTS),DESIGN_NAME ASAP7_USE_VT)

$(SPARES_DB): $(FLOW_BUILD)/spares.digest $(GLOBAL_PLACE_DB)
	$(call run_openroad,flow/spares.tcl,3_1_spares)

$(FLOW_BUILD)/detail_place.digest: FORCE $(SPARES_DB)
	$(call digest,$(DETAIL_PLACE_INPUTS),$(PLACE_SETTINGS))

$(DETAIL_PLACE_DB): $(FLOW_BUILD)/detail_place.digest $(SPARES_DB)
	$(call run_openroad,flow/detail_place.tcl,3_2_detail_place)

# Clock tree, with the scheduled macro branch and timing repair
CTS_DB := $(FLOW_BUILD)/4_cts.odb
CTS_SETTINGS := DESIGN_NAME ASAP7_USE_VT DONT_USE_CELLS CLOCK_ROUTING_LAYERS CLOCK_VT MACRO_CLOCK_LEAD MACRO_CLOCK_LEADS \
	SETUP_MARGIN HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_INPUTS := $(DETAIL_PLACE_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/platform.tcl flow/cts.tcl flow/clock_branch.tcl flow/clock_tree.tcl \
	flow/shift_hold.tcl

.PHONY: cts
cts: $(CTS_DB)

$(FLOW_BUILD)/cts.digest: FORCE $(DETAIL_PLACE_DB)
	$(call digest,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_DB): $(FLOW_BUILD)/cts.digest $(DETAIL_PLACE_DB)
	$(call run_openroad,flow/cts.tcl,4_cts)
	$(call run_openroad,flow/shift_hold.tcl,4_cts_shift)

# Routing, ECO and fill
GLOBAL_ROUTE_DB := $(FLOW_BUILD)/5_1_global_route.odb
DETAIL_ROUTE_DB := $(FLOW_BUILD)/5_2_detail_route.odb
ECO_DB := $(FLOW_BUILD)/5_3_eco.odb
FINAL_DB := $(FLOW_BUILD)/final.odb
FINAL_GDS := $(FLOW_BUILD)/final.gds
ROUTE_SETTINGS := DESIGN_NAME ASAP7_USE_VT DONT_USE_CELLS CLOCK_ROUTING_LAYERS SETUP_MARGIN HOLD_MARGIN \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_ADJUSTMENT ROUTE_ITERATIONS ECO_HOLD_MARGIN

.PHONY: global-route route eco final gds
global-route: $(GLOBAL_ROUTE_DB)
route: $(DETAIL_ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(FLOW_BUILD)/global_route.digest: FORCE $(CTS_DB)
	$(call digest,$(CTS_DB) $(SDC_FUNC) flow/platform.tcl flow/global_route.tcl,$(ROUTE_SETTINGS))

$(GLOBAL_ROUTE_DB): $(FLOW_BUILD)/global_route.digest $(CTS_DB)
	$(call run_openroad,flow/global_route.tcl,5_1_global_route)

$(FLOW_BUILD)/detail_route.digest: FORCE $(GLOBAL_ROUTE_DB)
	$(call digest,$(GLOBAL_ROUTE_DB) flow/platform.tcl flow/detail_route.tcl,$(ROUTE_SETTINGS) ROUTE_THREADS)

$(DETAIL_ROUTE_DB): $(FLOW_BUILD)/detail_route.digest $(GLOBAL_ROUTE_DB)
	$(call run_openroad,flow/detail_route.tcl,5_2_detail_route,,$(ROUTE_THREADS))

# Two rounds, a session each: func (slew, capacitance, setup, hold), then shift (hold)
ECO_FUNC_DB := $(FLOW_BUILD)/5_3_eco_func.odb

$(FLOW_BUILD)/eco.digest: FORCE $(DETAIL_ROUTE_DB)
	$(call digest,$(DETAIL_ROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/platform.tcl flow/extract.tcl flow/eco.tcl,$(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_SHIFT_HOLD_MARGIN ECO_MAX_WIRE_LENGTH ECO_SKEW_SLACK ECO_ROUTE_ITERATIONS ROUTE_THREADS)

# Each round reads the SPEF of its input, extracted in a session of its own
$(ECO_DB): $(FLOW_BUILD)/eco.digest $(DETAIL_ROUTE_DB)
	$(call run_openroad,flow/extract.tcl,5_3_extract_route,EXTRACT_INPUT=$(DETAIL_ROUTE_DB) EXTRACT_SPEF=$(FLOW_BUILD)/5_2_detail_route.spef)
	$(call run_openroad,flow/eco.tcl,5_3_eco_func,ECO_MODE=func ECO_INPUT=$(DETAIL_ROUTE_DB) ECO_SPEF=$(FLOW_BUILD)/5_2_detail_route.spef ECO_OUTPUT=$(ECO_FUNC_DB),$(ROUTE_THREADS))
	$(call run_openroad,flow/extract.tcl,5_3_extract_func,EXTRACT_INPUT=$(ECO_FUNC_DB) EXTRACT_SPEF=$(FLOW_BUILD)/5_3_eco_func.spef)
	$(call run_openroad,flow/eco.tcl,5_3_eco_shift,ECO_MODE=shift ECO_INPUT=$(ECO_FUNC_DB) ECO_SPEF=$(FLOW_BUILD)/5_3_eco_func.spef ECO_OUTPUT=$(ECO_DB),$(ROUTE_THREADS))

# Check the routing rules over the whole die, and route the nets of any marker again
DRC_REPAIR_DB := $(FLOW_BUILD)/5_4_drc_repair.odb

$(FLOW_BUILD)/drc_repair.digest: FORCE $(ECO_DB)
	$(call digest,$(ECO_DB) flow/platform.tcl flow/drc_repair.tcl,$(ROUTE_SETTINGS) ECO_ROUTE_ITERATIONS ROUTE_THREADS)

$(DRC_REPAIR_DB): $(FLOW_BUILD)/drc_repair.digest $(ECO_DB)
	$(call run_openroad,flow/drc_repair.tcl,5_4_drc_repair,DRC_REPAIR_INPUT=$(ECO_DB) DRC_REPAIR_OUTPUT=$(DRC_REPAIR_DB),$(ROUTE_THREADS))

# Swap cells on the paths that the last route leaves below the setup margin to SLVT
# The flavours share footprint and pins, so the routed wires and their extraction stay as they are.
SWAP_DB := $(FLOW_BUILD)/5_5_setup_swap.odb

$(FLOW_BUILD)/setup_swap.digest: FORCE $(DRC_REPAIR_DB)
	$(call digest,$(DRC_REPAIR_DB) $(SDC_FUNC) flow/platform.tcl flow/extract.tcl flow/setup_swap.tcl,DESIGN_NAME ASAP7_USE_VT SWAP_SETUP_MARGIN ECO_HOLD_MARGIN)

$(SWAP_DB): $(FLOW_BUILD)/setup_swap.digest $(DRC_REPAIR_DB)
	$(call run_openroad,flow/extract.tcl,5_5_extract_repair,EXTRACT_INPUT=$(DRC_REPAIR_DB) EXTRACT_SPEF=$(FLOW_BUILD)/5_4_drc_repair.spef)
	$(call run_openroad,flow/setup_swap.tcl,5_5_setup_swap,SWAP_INPUT=$(DRC_REPAIR_DB) SWAP_SPEF=$(FLOW_BUILD)/5_4_drc_repair.spef SWAP_OUTPUT=$(SWAP_DB))

$(FLOW_BUILD)/final.digest: FORCE $(SWAP_DB)
	$(call digest,$(SWAP_DB) flow/platform.tcl flow/final.tcl,DESIGN_NAME ASAP7_USE_VT)

$(FINAL_DB): $(FLOW_BUILD)/final.digest $(SWAP_DB)
	$(call run_openroad,flow/final.tcl,6_final)

# Stream out through KLayout
# The technology file names the LEFs relative to the DEF's folder, so it is written there.
# The fakerams have no layout and stay empty cells, and KLayout scales the DEF's 1,000 units
# to the platform's 4,000, with a warning for each.
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(ram).lef)
FLOW_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# $(1): folder of final.def, $(2): log file
define stream_out
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/final.def \
		-rd in_files="$(FLOW_GDS)" -rd seal_file="" -rd out_file=$(1)/merged.gds -rd tech_file=$(1)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(2) 2>&1 \
		|| { tail -20 $(2); exit 1; }
	@if grep -E '^\[(ERROR|WARNING)\]|Warning' $(2) \
		| grep -vE "LEF Cell 'fakeram\w+' ignored. Matches GDS_ALLOW_EMPTY|DEF UNITS does not match reader DBU"; then \
		echo "GDS: warnings in the merge"; exit 1; fi
	mv $(1)/merged.gds $(1)/final.gds
endef

$(FINAL_GDS): $(FINAL_DB)
	$(call stream_out,$(FLOW_BUILD),$(FLOW_LOGS)/6_gds.log)

# Picture of the routed metals
ROUTE_PICTURE := $(FLOW_REPORTS)/6_final_route.png
.PHONY: route-picture
route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(FINAL_GDS) flow/route_image.py
	klayout -zz -rd gds=$(FINAL_GDS) -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$@ -r flow/route_image.py

# Timing at SS and FF in both modes, and a picture
PLACE_PICTURE := $(FLOW_REPORTS)/3_place.png
REPORT_INPUTS := $(DETAIL_PLACE_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/platform.tcl flow/report.tcl flow/layout_image.py

$(FLOW_BUILD)/report.digest: FORCE $(DETAIL_PLACE_DB)
	$(call digest,$(REPORT_INPUTS),DESIGN_NAME ASAP7_USE_VT MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(PLACE_REPORT): $(FLOW_BUILD)/report.digest $(DETAIL_PLACE_DB)
	$(call run_openroad,flow/report.tcl,3_place_report_func,REPORT_STAGE=3_place TIMING_MODE=func)
	$(call run_openroad,flow/report.tcl,3_place_report_shift,REPORT_STAGE=3_place TIMING_MODE=shift)
	python3 flow/layout_image.py $(FLOW_BUILD)/3_2_detail_place.def $(PLACE_PICTURE) \
		$(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)
	cat $(FLOW_REPORTS)/3_place_timing_func.rpt $(FLOW_REPORTS)/3_place_timing_shift.rpt > $@
	@grep -h "^Timing:" $(FLOW_LOGS)/3_place_report_*.log

# Timing of the final database on extracted parasitics, and its picture
FINAL_REPORT := $(FLOW_REPORTS)/6_final_timing.rpt
FINAL_PICTURE := $(FLOW_REPORTS)/6_final.png

.PHONY: final-report
final-report: $(FINAL_REPORT)

$(FINAL_REPORT): $(FINAL_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/extract.tcl flow/report.tcl flow/layout_image.py
	$(call run_openroad,flow/extract.tcl,6_final_extract,EXTRACT_INPUT=$(FINAL_DB) EXTRACT_SPEF=$(FLOW_BUILD)/final.spef)
	$(call run_openroad,flow/report.tcl,6_final_report_func,REPORT_STAGE=6_final TIMING_MODE=func)
	$(call run_openroad,flow/report.tcl,6_final_report_shift,REPORT_STAGE=6_final TIMING_MODE=shift)
	python3 flow/layout_image.py $(FLOW_BUILD)/final.def $(FINAL_PICTURE) \
		$(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef)
	cat $(FLOW_REPORTS)/6_final_timing_func.rpt $(FLOW_REPORTS)/6_final_timing_shift.rpt > $@
	@grep -h "^Timing:" $(FLOW_LOGS)/6_final_report_*.log

# Congestion estimate by global route, on demand
.PHONY: congestion
congestion: $(DETAIL_PLACE_DB)
	$(call run_openroad,flow/congestion.tcl,3_place_congestion)

# Checks for CI, through global placement
# An STA warning while the constraints are read (a name that matches nothing) counts as an error.
CI_INPUTS := $(FLOORPLAN_DB) $(GLOBAL_PLACE_DB) $(SDC_FUNC) $(SDC_SHIFT) $(PIN_ORDER_FILE) \
	flow/platform.tcl flow/checks.tcl scripts/check_floorplan.tcl signoff/radar_detector.limits.toml
CI_SETTINGS := MAX_ROUTING_LAYER POWER_PIN_LAYER SCAN_CHAINS CORE_UTILIZATION MACRO_HALO

$(FLOW_BUILD)/flow_ci.digest: FORCE $(FLOORPLAN_DB) $(GLOBAL_PLACE_DB)
	$(call digest,$(CI_INPUTS),$(CI_SETTINGS))

$(FLOW_CI_STAMP): $(FLOW_BUILD)/flow_ci.digest $(FLOORPLAN_DB) $(GLOBAL_PLACE_DB)
	rm -f $@
	for mode in func shift; do \
		TIMING_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/flow_ci_$$mode.log flow/checks.tcl > /dev/null \
			|| { grep "^Checks:" $(FLOW_LOGS)/flow_ci_$$mode.log; exit 1; }; \
		grep "^Checks:" $(FLOW_LOGS)/flow_ci_$$mode.log; \
		if sed -n '/^Checks: reading/,/^Checks: constraints read/p' $(FLOW_LOGS)/flow_ci_$$mode.log | grep -E '^\[(WARNING|ERROR) STA'; then \
			echo "Checks: FAIL STA warnings while reading the $$mode constraints"; exit 1; fi; \
		if grep -E '^\[(WARNING|ERROR) PSM' $(FLOW_LOGS)/flow_ci_$$mode.log; then \
			echo "Checks: FAIL power grid warnings in $$mode"; exit 1; fi; \
	done
	FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(GLOBAL_PLACE_DB) \
		$(OPENROAD) -no_init -no_splash -exit -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
		|| { grep -v '^\[INFO' $(FLOW_LOGS)/check_floorplan.log; exit 1; }
	grep -v '^\[INFO' $(FLOW_LOGS)/check_floorplan.log
	touch $@

# ---------------------------------------------------------------------------
# Verification
# ---------------------------------------------------------------------------

.PHONY: ci cases xcheck function early

# The test command of the README
ci:
	scripts/ci.sh

# Regenerate the test cases from the model
cases:
	python3 tests/generate_cases.py --out tests/cases

# Four-state reset simulation in Icarus, of the RTL that XCHECK_DESIGN names
XCHECK_DESIGN ?= design.json
XCHECK_OUT ?= build/reset_xcheck
xcheck:
	scripts/reset_xcheck --design $(XCHECK_DESIGN) --out $(XCHECK_OUT)

# Bench, mutants and coverage through the sign-off command
function:
	signoff run signoff/radar_detector.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the globally placed database
early: $(GLOBAL_PLACE_DB)
	signoff run signoff/radar_detector.toml --early $(GLOBAL_PLACE_DB) --out build/signoff/early

# SLVT share of the placed cells, at most 25%
.PHONY: check-slvt
SLVT_DB ?= $(DETAIL_PLACE_DB)
check-slvt: $(SLVT_DB)
	CHECK_DB=$(SLVT_DB) $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl

# Spare cells against the plan of flow/spare_plan.tcl: contents, ties, loads, clocks and reach
# SPARES_DB names the spare stage's database, so the database to check is SPARE_CHECK_DB.
.PHONY: check-spares
SPARE_CHECK_DB ?= $(FINAL_DB)
check-spares: $(SPARE_CHECK_DB)
	@mkdir -p build/checks/spares
	CHECK_DB=$(SPARE_CHECK_DB) CHECK_REPORT=build/checks/spares/spare_report.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/spare_check.tcl

# Utilization, clock skew and insertion delay, hold buffers and the macro clock table
# Figures are on extracted parasitics where the sign-off run has left them.
CHECK_DIR ?= build/checks/final
LAYOUT_DB ?= $(FINAL_DB)
SIGNOFF_SPEF ?= build/signoff/full/parasitics
.PHONY: check-layout check-layout-cts scan-check
check-layout: $(LAYOUT_DB) $(FLOORPLAN_DB)
	scripts/layout_checks --floorplan $(FLOORPLAN_DB) \
		$(if $(wildcard $(SIGNOFF_SPEF)/*.spef),--spef-ss $(firstword $(wildcard $(SIGNOFF_SPEF)/SS*.spef $(SIGNOFF_SPEF)/ss*.spef)) \
		--spef-ff $(firstword $(wildcard $(SIGNOFF_SPEF)/FF*.spef $(SIGNOFF_SPEF)/ff*.spef))) \
		--out $(CHECK_DIR) $(LAYOUT_DB)

check-layout-cts: $(CTS_DB) $(FLOORPLAN_DB)
	scripts/layout_checks --floorplan $(FLOORPLAN_DB) --out build/checks/cts $(CTS_DB)

# Earliest output changes in mode func at one corner (OUTPUT_HOLD_CORNER), on the sign-off run's
# parasitics where it has left them: the output hold figure of the integration notes
OUTPUT_HOLD_CORNER ?= ff
.PHONY: output-hold
output-hold: $(LAYOUT_DB)
	CHECK_DB=$(LAYOUT_DB) CHECK_CORNER=$(OUTPUT_HOLD_CORNER) TIMING_MODE=func \
		SPEF_SS=$(wildcard $(SIGNOFF_SPEF)/SS.spef) SPEF_FF=$(wildcard $(SIGNOFF_SPEF)/FF.spef) \
		$(OPENROAD) -no_init -no_splash -exit scripts/output_hold.tcl

# The worst setup paths of mode func at SS against the spare cells (a report for the run records):
# each path's nearest spare cell and its distance, on the sign-off run's parasitics where it has
# left them
.PHONY: spare-paths
spare-paths: $(LAYOUT_DB)
	CHECK_DB=$(LAYOUT_DB) CHECK_CORNER=ss TIMING_MODE=func \
		SPEF_SS=$(wildcard $(SIGNOFF_SPEF)/SS.spef) SPEF_FF=$(wildcard $(SIGNOFF_SPEF)/FF.spef) \
		$(OPENROAD) -no_init -no_splash -exit scripts/spare_paths.tcl

# Scan chains and the shift simulation
SCAN_DB ?= $(FINAL_DB)
SCAN_OUT ?= build/scan/final
scan-check: $(SCAN_DB)
	scripts/scan_check $(SCAN_DB) $(SCAN_OUT)

# Power by unit and group, with the access shares of the memories and register banks, from the
# power check of a sign-off run (POWER_SIGNOFF)
POWER_SIGNOFF ?= build/signoff/full
POWER_SPLIT_DIR ?= build/power_split/current
.PHONY: power-split
power-split:
	@mkdir -p $(POWER_SPLIT_DIR)
	POWER_DB=$(POWER_SIGNOFF)/layout/final.odb POWER_NETLIST=$(POWER_SPLIT_DIR)/netlist.tsv \
		$(OPENROAD) -no_init -no_splash -exit scripts/power_split/dump_netlist.tcl
	python3 scripts/power_split/power_split.py --report $(POWER_SIGNOFF)/report.json \
		--power $(POWER_SIGNOFF)/power/instances.tsv --activity $(POWER_SIGNOFF)/activity/activity.tcl \
		--netlist $(POWER_SPLIT_DIR)/netlist.tsv --out $(POWER_SPLIT_DIR)/power_split.txt

# Hand-off views: GDS, netlists, LEF abstract, SPEF, Liberty one corner a session, SDC by mode,
# pin order and macro clock table, with their manifest
# The manifest names the run of runs/index.rst (VIEWS_RUN) and the sign-off report (VIEWS_REPORT) when given.
VIEWS_DB ?= $(FINAL_DB)
VIEWS_DIR ?= build/views/final
VIEWS_RUN ?=
VIEWS_REPORT ?=
.PHONY: views views-check
views: $(VIEWS_DB) $(VIEWS_DB:.odb=.gds)
	scripts/write_views $(if $(VIEWS_RUN),--run $(VIEWS_RUN)) $(if $(VIEWS_REPORT),--report $(VIEWS_REPORT)) \
		$(VIEWS_DB) $(VIEWS_DIR)

views-check: $(VIEWS_DB)
	scripts/write_views --check $(VIEWS_DB) $(VIEWS_DIR)

# Test inputs for the spare and scan checks, written from copies of the final database, and the
# checks on them: good passes both, each other kind fails its check
SPARE_INPUTS ?= build/checks/spare_inputs
.PHONY: spare-inputs spare-tests
spare-inputs:
	@mkdir -p $(SPARE_INPUTS)
	for kind in good chained unchained tied; do \
		SPARE_KIND=$$kind SPARE_SOURCE_DB=$(FINAL_DB) SPARE_OUT=$(SPARE_INPUTS) \
			$(OPENROAD) -no_init -no_splash -exit -threads 4 -log $(SPARE_INPUTS)/$$kind.log \
			tests/spares/make_spare_inputs.tcl > /dev/null || exit 1; \
	done

spare-tests: spare-inputs
	scripts/scan_check $(SPARE_INPUTS)/good.odb $(SPARE_INPUTS)/scan_good
	CHECK_DB=$(SPARE_INPUTS)/good.odb CHECK_REPORT=$(SPARE_INPUTS)/spares_good.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/spare_check.tcl > /dev/null
	! scripts/scan_check $(SPARE_INPUTS)/chained.odb $(SPARE_INPUTS)/scan_chained > /dev/null
	grep -q 'FAIL 1 unused spare flop on a chain' $(SPARE_INPUTS)/scan_chained/scan_chains.log
	! scripts/scan_check $(SPARE_INPUTS)/unchained.odb $(SPARE_INPUTS)/scan_unchained > /dev/null
	grep -q 'FAIL 1 used spare flop on no chain' $(SPARE_INPUTS)/scan_unchained/scan_chains.log
	! CHECK_DB=$(SPARE_INPUTS)/tied.odb CHECK_REPORT=$(SPARE_INPUTS)/spares_tied.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/spare_check.tcl > /dev/null
	grep -q 'is still on tie net' $(SPARE_INPUTS)/spares_tied.txt
	@echo "spare-tests: PASS"

# Layout to GDS, the sign-off command on the whole design, and the project's own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
