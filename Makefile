# Haddock-OBR build

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT)/build
FLOW_BUILD := $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
RESULTS := $(FLOW_BUILD)/results/asap7/haddock_obr/base

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

# A CI job may come with no home folder, and some tools write caches there.
ifeq ($(HOME),)
export HOME := $(BUILD)/home
$(shell mkdir -p $(HOME))
endif

# The elastic buffer depth is the top level's parameter default.
EB_DEPTH := $(shell sed -n 's/.*parameter int EB_DEPTH = \([0-9]*\).*/\1/p' $(PROJECT)/rtl/haddock_obr.sv)

# Twelve threads, never the machine's count, so that runs repeat exactly.
NUM_CORES := 12

# The platform sets DONT_USE_CELLS with "=", so only the command line can add
# to it. DFFHQx4 and DFFLQx4 have no scan twin. SDF* stays usable, so that
# repair can size the scan flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# Each call names its steps in order, and they must run one after another,
# also under a parallel make such as the one of 'make ci' (-j1).
ORFS := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) \
	'DONT_USE_CELLS=$(DONT_USE)'

# Stage inputs
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/design.json)
SETTINGS := EB_DEPTH=$(EB_DEPTH) NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE)
CONSTRAINTS := constraints/haddock_obr_func.sdc constraints/haddock_obr_shift.sdc constraints/haddock_obr_common.sdc
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.tcl $(CONSTRAINTS)
CHECKS := flow/lib.tcl flow/check_placed.tcl

# Shift mode for the flow's own timing, with scan_en held at its loads but not
# at the clock gates, as in the timing models. Held at the port, it would leave
# every register behind a gate without a clock.
SHIFT_FLOW_SDC := $(FLOW_BUILD)/haddock_obr_shift_flow.sdc
# A stage that reads it keys on its content, so it is written before the key.
SHIFT_FLOW_INPUTS := $(SHIFT_FLOW_SDC) flow/scan_enable_loads.tcl
SHIFT_FLOW_STEP := mkdir -p $(FLOW_BUILD); python3 scripts/views.py sdc --root $(PROJECT) --scan-enable-at-loads --keep-sources \
	constraints/haddock_obr_shift.sdc $(SHIFT_FLOW_SDC)
FLOORPLAN_INPUTS := flow/config.mk flow/floorplan.mk flow/scan_swap.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pin_plan.csv flow/pdn.tcl $(CONSTRAINTS)
# The placement's repairs read the repair margins of flow/backend.mk.
PLACE_INPUTS := $(FLOORPLAN_INPUTS) flow/backend.mk flow/place_iop.tcl flow/place_stream.tcl flow/place_stream_release.tcl \
	flow/scan_stitch.tcl
DETAIL_PLACE_INPUTS := $(PLACE_INPUTS) flow/place_repair.tcl

# A stage runs again only when the content of its inputs, its settings or the
# stage before it changed. The key is kept beside the stage's result, so file
# dates never matter.
# $(1) result, $(2) key of the stage before, $(3) input files, $(4) commands,
# $(5) results folder when not the base flow's
define stage
	@mkdir -p $(or $(5),$(RESULTS))
	@cd $(PROJECT); \
	key=$$( { echo '$(SETTINGS)'; cat $(2) /dev/null; sha256sum $(3); } | sha256sum | cut -c1-64 ); \
	if [ -f $(or $(5),$(RESULTS))/$(1) ] && [ "$$(cat $(or $(5),$(RESULTS))/$(1).sha256 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(or $(5),$(RESULTS))/$(1).sha256; \
	  $(4); \
	  echo $$key > $(or $(5),$(RESULTS))/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan place place-ci early check-floorplan check-floorplan-probe pin-plan cts route final signoff model bench latency ci clean

synth:
	$(call stage,1_synth.odb,,$(SYNTH_INPUTS),$(ORFS) do-yosys-canonicalize do-yosys do-1_synth)
	@awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; area += $$2; \
	  if ($$3 ~ /^(DFF|SDF|ASYNC)/) flops += $$1; if ($$3 ~ /^BUF/) buffers += $$1 } \
	  END { printf "Synthesis: %d cells (%d flops, %d buffers), %.0f um2 of standard cells\n", cells, flops, buffers, area }' \
	  $(FLOW_BUILD)/reports/asap7/haddock_obr/base/synth_stat.txt

# Scan flops go in between the outline and the macros.
FLOORPLAN_STEPS := $(ORFS) do-2_1_floorplan; \
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap; \
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: synth
	$(call stage,2_floorplan.odb,$(RESULTS)/1_synth.odb.sha256,$(FLOORPLAN_INPUTS),$(FLOORPLAN_STEPS))

# Pin plan, written from release 1.0's routed database, whose abstract the top
# integrates
RELEASE_COMMIT := 6581b10

pin-plan:
	@test -n '$(RELEASE_ODB)' || { echo "pin-plan needs RELEASE_ODB, the 6_final.odb of release 1.0 (commit $(RELEASE_COMMIT))"; exit 1; }
	cd $(PROJECT) && PIN_PLAN_ODB='$(RELEASE_ODB)' PIN_PLAN_COMMIT=$(RELEASE_COMMIT) PIN_PLAN_OUT=flow/pin_plan.csv \
	  openroad -no_splash -no_init -exit scripts/pin_plan.tcl

# Global placement only, for CI, followed by the flow's own checks. The
# floorplan fixed every pin, so the pin step only checks them. The chains are
# stitched on the global placement, so that repair buffers scan_en and the
# long scan wires.
PLACE_STEPS := $(ORFS) do-3_1_place_gp_skip_io; \
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/place_iop.tcl RUN_LOG_NAME_STEM=3_2_place_iop; \
	$(ORFS) do-3_3_place_gp; \
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_3_scan_stitch

# Detailed placement, then a setup repair on it.
DETAIL_PLACE_STEPS := $(ORFS) do-3_4_place_resized do-3_5_place_dp; \
	$(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_5_place_repair; \
	$(ORFS) do-3_place do-3_place.sdc

# Global placement only, for CI, followed by the flow's own checks in both
# modes, side by side. Each reads the placed database and writes only its log.
place-ci: floorplan
	$(call stage,3_3_place_gp.odb,$(RESULTS)/2_floorplan.odb.sha256,$(PLACE_INPUTS),$(PLACE_STEPS))
	rm -f $(FLOW_BUILD)/objects/asap7/haddock_obr/base/exception_paths_*.txt
	cd $(PROJECT); $(SHIFT_FLOW_STEP); \
	CHECK_ODB=3_3_place_gp.odb CHECK_MODE=func CHECK_SDC=constraints/haddock_obr_func.sdc \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_func & func=$$!; \
	CHECK_ODB=3_3_place_gp.odb CHECK_MODE=shift CHECK_SDC=$(SHIFT_FLOW_SDC) \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check_shift & shift=$$!; \
	status=0; wait $$func || status=1; wait $$shift || status=1; exit $$status

place: place-ci
	$(call stage,3_place.odb,$(RESULTS)/3_3_place_gp.odb.sha256,$(DETAIL_PLACE_INPUTS),$(DETAIL_PLACE_STEPS))

EARLY := cd $(PROJECT) && signoff run signoff/haddock_obr.toml --early $(RESULTS)/3_3_place_gp.odb --out $(FLOW_BUILD)/signoff_early
CHECK_FLOORPLAN := cd $(PROJECT) && python3 scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

early: place-ci
	$(EARLY)

check-floorplan: place-ci
	$(CHECK_FLOORPLAN)

# The pin plan check must fail on a placed database with one pin moved, and on
# a plan that lacks a port or names one that the design does not have.
check-floorplan-probe: place-ci
	cd $(PROJECT) && scripts/check_floorplan_probe.sh $(RESULTS)/3_3_place_gp.odb $(BUILD)/probe

# Clock tree, routing and final views
BACKEND_INPUTS := flow/config.mk flow/backend.mk flow/timing_report.tcl $(CONSTRAINTS)
CTS_INPUTS := $(BACKEND_INPUTS) $(SHIFT_FLOW_INPUTS) flow/cts.tcl flow/clock_tree.tcl flow/scan_order.tcl flow/cts_finish.tcl
ROUTE_INPUTS := $(BACKEND_INPUTS) flow/route.tcl
FINAL_INPUTS := $(BACKEND_INPUTS) $(SHIFT_FLOW_INPUTS) flow/eco.mk flow/eco_rc.tcl flow/eco.tcl flow/final_rc.tcl flow/final.tcl
include $(PROJECT)/flow/eco.mk

.PHONY: grt

cts: place
	@cd $(PROJECT); $(SHIFT_FLOW_STEP)
	$(call stage,4_cts.odb,$(RESULTS)/3_place.odb.sha256,$(CTS_INPUTS),$(ORFS) do-4_1_cts do-4_cts)

# Global routing stops the flow on any overflow, before detailed routing.
grt: cts
	$(call stage,5_1_grt.odb,$(RESULTS)/4_cts.odb.sha256,$(ROUTE_INPUTS),$(ORFS) do-5_1_grt)

route: grt
	$(call stage,5_route.odb,$(RESULTS)/5_1_grt.odb.sha256,$(ROUTE_INPUTS),$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The timing ECO works on the routed design after the density fill step,
# which starts again from the routed database every time. The final stage
# loads the threshold flavors that the ECO may use (eco.mk).
ORFS_FINAL := $(ORFS) 'ASAP7_USE_VT=$(FINAL_VT)'
FINAL_STEPS := $(ORFS_FINAL) do-6_1_fill do-6_1_fill.sdc; \
	$(if $(filter 1,$(ECO)),$(ORFS_FINAL) run RUN_SCRIPT=$(PROJECT)/flow/eco_rc.tcl RUN_LOG_NAME_STEM=6_1_eco_rc; \
	  $(ORFS_FINAL) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco;) \
	$(ORFS_FINAL) do-6_final.sdc do-6_report; $(ORFS_FINAL) do-gds

final: route
	@cd $(PROJECT); $(SHIFT_FLOW_STEP)
	$(call stage,6_final.gds,$(RESULTS)/5_route.odb.sha256,$(FINAL_INPUTS),$(FINAL_STEPS))

# The sign-off run, then the project's own checks. Either fails the target.
SIGNOFF_CORES := 14

signoff: final
	@cd $(PROJECT); status=0; \
	signoff run signoff/haddock_obr.toml -j $(SIGNOFF_CORES) --out $(FLOW_BUILD)/signoff > $(FLOW_BUILD)/signoff.log 2>&1 || status=1; \
	tail -n 40 $(FLOW_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# Outside the flow
model:
	cd $(PROJECT) && model/murphi/run.sh

bench:
	cd $(PROJECT) && scripts/run_bench.sh

latency:
	cd $(PROJECT) && scripts/measure_latency.sh

# Project checks beside sign-off
VARIANT ?= base
VARIANT_RESULTS := $(FLOW_BUILD)/results/asap7/haddock_obr/$(VARIANT)
VARIANT_SUFFIX := $(if $(filter-out base,$(VARIANT)),_$(VARIANT))
CHECK_DIR := $(BUILD)/checks$(VARIANT_SUFFIX)
# the routed database before the timing ECO
ROUTED_ODB := $(VARIANT_RESULTS)/5_route.odb
CLOCK_ODB = $(firstword $(wildcard $(VARIANT_RESULTS)/6_final.odb $(VARIANT_RESULTS)/4_cts.odb))
GRAY_ODB = $(firstword $(wildcard $(VARIANT_RESULTS)/6_final.odb $(VARIANT_RESULTS)/4_cts.odb $(VARIANT_RESULTS)/3_place.odb))
VT_DESIGN = $(firstword $(wildcard $(VARIANT_RESULTS)/6_final.odb $(VARIANT_RESULTS)/3_place.odb $(VARIANT_RESULTS)/1_2_yosys.v))
# The routed database is timed with its SPEF, the others with estimates.
check_spef = $(if $(filter %/6_final.odb,$(1)),$(VARIANT_RESULTS)/6_final.spef)

.PHONY: checks reset-xsim gray-report clock-report clock-report-routed clock-report-grt vt-share scan-shift floorplan-final layout-png model-tests

checks: reset-xsim gray-report clock-report clock-report-routed vt-share scan-shift floorplan-final

# Picture of the routed layout
layout-png:
	cd $(PROJECT) && $(PYTHON_EXE) scripts/gds_png.py $(VARIANT_RESULTS)/6_final.gds $(CHECK_DIR)/layout.png

# Utilization and the floorplan targets on the routed database
floorplan-final:
	cd $(PROJECT) && python3 scripts/check_floorplan.py $(VARIANT_RESULTS)/6_final.odb --config flow/config.mk

reset-xsim:
	cd $(PROJECT) && scripts/reset_xsim.sh

gray-report:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$@*.rpt
	@cd $(PROJECT); status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB='$(GRAY_ODB)' CHECK_SPEF='$(call check_spef,$(GRAY_ODB))' CHECK_EB_DEPTH=$(EB_DEPTH) \
	    CHECK_REPORT=$(CHECK_DIR)/gray_report_$$corner.rpt \
	    openroad -no_splash -exit -no_init scripts/gray_report.tcl > $(CHECK_DIR)/gray_report_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/gray_report_$$corner.log; \
	done; \
	cat $(CHECK_DIR)/gray_report_slow.rpt $(CHECK_DIR)/gray_report_fast.rpt > $(CHECK_DIR)/gray_report.rpt || status=1; \
	exit $$status

clock-report:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$@*.rpt
	@cd $(PROJECT); status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB='$(CLOCK_ODB)' CHECK_SPEF='$(call check_spef,$(CLOCK_ODB))' \
	    CHECK_REPORT=$(CHECK_DIR)/clock_report_$$corner.rpt \
	    openroad -no_splash -exit -no_init scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/clock_report_$$corner.log; \
	done; \
	exit $$status

# The tree as the clock stage left it: the routed database before the ECO,
# with the SPEF that the ECO read
clock-report-routed:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$@*.rpt
	@cd $(PROJECT); status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB='$(ROUTED_ODB)' CHECK_SPEF='$(VARIANT_RESULTS)/6_1_eco.spef' \
	    CHECK_REPORT=$(CHECK_DIR)/$@_$$corner.rpt \
	    openroad -no_splash -exit -no_init scripts/clock_report.tcl > $(CHECK_DIR)/$@_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/$@_$$corner.log; \
	done; \
	exit $$status

# The tree at global route, with the router's parasitics, to judge a clock
# change before detailed routing. Not part of checks.
clock-report-grt:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/$@*.rpt
	@cd $(PROJECT); status=0; \
	for corner in slow fast; do \
	  CHECK_CORNER=$$corner CHECK_ODB='$(VARIANT_RESULTS)/5_1_grt.odb' CHECK_GLOBAL_ROUTE=1 \
	    CHECK_REPORT=$(CHECK_DIR)/$@_$$corner.rpt \
	    openroad -no_splash -exit -no_init scripts/clock_report.tcl > $(CHECK_DIR)/$@_$$corner.log 2>&1 || status=1; \
	  cat $(CHECK_DIR)/$@_$$corner.log; \
	done; \
	exit $$status

vt-share:
	cd $(PROJECT) && scripts/vt_share.py '$(VT_DESIGN)'

SCAN_ODB = $(firstword $(wildcard $(VARIANT_RESULTS)/6_final.odb $(VARIANT_RESULTS)/3_place.odb))
SCAN_CHAINS := $(FLOW_BUILD)/reports/asap7/haddock_obr/$(VARIANT)/scan_chains.rpt

scan-shift:
	cd $(PROJECT) && scripts/scan_shift.py '$(SCAN_ODB)' --chains $(SCAN_CHAINS) --out $(CHECK_DIR)/scan_shift

model-tests:
	cd $(PROJECT) && python3 -m pytest -q tests/test_model.py

# Everything that CI runs on a landing
# The bench, the model cases, the latency bench, the reset simulation and the
# flow through global placement run side by side, each in its own folder;
# output is kept together by target. The flow sets CI's time, most of it in
# global placement. Coverage and mutants are judged in every full sign-off run.
.PHONY: ci-bench ci-bench-resets ci-layout

ci:
	$(MAKE) --no-print-directory -j7 -O ci-bench ci-bench-resets ci-bench-depth24 model-tests latency reset-xsim ci-layout

ci-bench:
	cd $(PROJECT) && signoff run signoff/haddock_obr.toml --only lock,design,bench --out $(FLOW_BUILD)/signoff_ci

# The reset and ageing runs that the sign-off bench cannot hold: reset_between_edges
# reads the deskew's inputs through the top of make bench, and the others take 20 to 40 s
# each. The same runs go again with the design at EB_DEPTH 24, the top of its range.
CI_RESET_RUNS := reset_between_edges reset_flush reset_flush_short reset_flush_start reset_flush_sweep reset_repeat_tags \
	core_flush_sweep reset_pattern reset_payload_marker ageing_short_epochs reset_unplaced_epochs reset_unplaced_pattern \
	reset_second_lane reset_twice

.PHONY: ci-bench-depth24

ci-bench-resets:
	cd $(PROJECT) && BENCH_OUT=$(BUILD)/tb/ci scripts/run_bench.sh $(CI_RESET_RUNS)

ci-bench-depth24:
	cd $(PROJECT) && BENCH_EB_DEPTH=24 BENCH_OUT=$(BUILD)/tb/ci_depth24 scripts/run_bench.sh $(CI_RESET_RUNS)

# The early check and the floorplan check both only read the placed database.
ci-layout:
	$(MAKE) --no-print-directory place-ci
	status=0; ( $(EARLY) ) > $(FLOW_BUILD)/early.log 2>&1 & early=$$!; \
	( $(CHECK_FLOORPLAN) ) || status=1; wait $$early || status=1; cat $(FLOW_BUILD)/early.log; exit $$status

clean:
	rm -rf $(FLOW_BUILD)

# Hand-off views
# Every view is written afresh from the routed database and read back once by
# the tool that the top uses. Two tool runs go at a time.
VIEWS := $(BUILD)/views$(VARIANT_SUFFIX)
VIEW_WORK := $(VIEWS)/work
VIEW_REPORTS := $(VIEWS)/reports
VIEW_CASES := func_slow func_fast shift_slow shift_fast
VIEW_CLOCKS = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(PROJECT)/design.json)
VIEW_FLAVORS = $(shell sed -n 's/^flavors\t//p' $(VIEW_WORK)/block.tsv 2>/dev/null)
VIEW_TOOL := openroad -no_splash -no_init -exit -threads 4
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_PROJECT=$(PROJECT) VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEW_WORK) \
	VIEWS_ODB=$(VARIANT_RESULTS)/6_final.odb VIEWS_CLOCKS='$(VIEW_CLOCKS)' VIEWS_FLAVORS='$(VIEW_FLAVORS)'
VIEW_LOG := python3 $(PROJECT)/scripts/views.py log
# The lane clocks have no common period with core_clk. Their crossings are
# bounded by set_max_delay, so the timer's note on it is expected.
VIEW_ALLOW := --allow STA-1010
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

.PHONY: views view-files
# A tool that fails leaves its log behind, which must not count as made.
.DELETE_ON_ERROR:
.SECONDARY: $(foreach case,$(VIEW_CASES),$(VIEWS)/haddock_obr_$(case).lib $(VIEW_WORK)/$(case).raw.lib \
	$(VIEW_WORK)/$(case).block.tsv) $(VIEW_REPORTS)/clock_func_slow.rpt $(VIEW_REPORTS)/clock_func_fast.rpt \
	$(foreach mode,func shift,$(VIEWS)/sdc/haddock_obr_$(mode).sdc $(VIEW_WORK)/$(mode)_model.sdc $(VIEW_WORK)/$(mode)_ports.sdc) \
	$(VIEWS)/haddock_obr.gds $(VIEWS)/haddock_obr.lef $(VIEWS)/haddock_obr_slow.spef $(VIEWS)/haddock_obr_fast.spef \
	$(VIEW_REPORTS)/gray_slow.rpt $(VIEW_REPORTS)/gray_fast.rpt

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_WORK) $(VIEW_REPORTS) $(VIEWS)/sdc
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -j2 view-files; \
	echo "Views in $(VIEWS), made and read back in $$(( $$(date +%s) - start )) s"

view-files: $(VIEW_WORK)/gds.log $(VIEW_WORK)/lef_check.log $(VIEW_REPORTS)/pins.rpt $(VIEW_WORK)/netlist_func.log \
	$(VIEW_WORK)/netlist_shift.log $(VIEW_REPORTS)/arcs.rpt $(VIEW_REPORTS)/gray_report.rpt

# Constraints: as signed off, without drivers for the models, and without port delays for the block's own arcs
$(VIEWS)/sdc/haddock_obr_%.sdc: $(PROJECT)/constraints/haddock_obr_%.sdc $(PROJECT)/constraints/haddock_obr_common.sdc
	python3 $(PROJECT)/scripts/views.py sdc --root $(PROJECT) $< $@

# In shift, the models and the block's arcs take scan_en as held on its loads
# but not on the clock gates, whose registers would otherwise have no clock.
view_sdc_options = $(if $(filter shift,$(1)),--scan-enable-at-loads)

$(VIEW_WORK)/%_model.sdc: $(PROJECT)/constraints/haddock_obr_%.sdc $(PROJECT)/constraints/haddock_obr_common.sdc \
	  $(PROJECT)/flow/scan_enable_loads.tcl
	python3 $(PROJECT)/scripts/views.py sdc --root $(PROJECT) --no-driving-cell $(call view_sdc_options,$*) $< $@

$(VIEW_WORK)/%_ports.sdc: $(PROJECT)/constraints/haddock_obr_%.sdc $(PROJECT)/constraints/haddock_obr_common.sdc \
	  $(PROJECT)/flow/scan_enable_loads.tcl
	python3 $(PROJECT)/scripts/views.py sdc --root $(PROJECT) --no-driving-cell --no-port-delays $(call view_sdc_options,$*) $< $@

# GDS, the flow's merged layout
$(VIEWS)/haddock_obr.gds: $(VARIANT_RESULTS)/6_final.gds
	cp $< $@

# The kit has no layout of the fakeram macros, only their abstracts.
VIEW_ABSTRACT_MACROS := fakeram_256x128 fakeram7_64x28

$(VIEW_WORK)/gds.log: $(VIEWS)/haddock_obr.gds $(VIEW_WORK)/block.tsv
	klayout -b -r $(PROJECT)/scripts/views_gds.py -rd gds=$< -rd block=$(VIEW_WORK)/block.tsv \
	  -rd abstract_only='$(VIEW_ABSTRACT_MACROS)' > $@ 2>&1
	$(VIEW_LOG) $@ --expect "GDS_CHECK PASS"

# Abstract and netlists
$(VIEW_WORK)/block.tsv: $(VARIANT_RESULTS)/6_final.odb
	$(VIEW_ENV) $(VIEW_TOOL) $(PROJECT)/flow/views_layout.tcl > $(VIEW_WORK)/layout.log 2>&1
	$(VIEW_LOG) $(VIEW_WORK)/layout.log

$(VIEWS)/haddock_obr.lef: $(VIEW_WORK)/block.tsv
	python3 $(PROJECT)/scripts/views.py lef $(VIEW_WORK)/abstract.lef $@ --block $<

# This session links the physical netlist against the LEFs alone, so every
# cell is reported without a Liberty view (ORD-2011).
$(VIEW_WORK)/lef_check.log: $(VIEWS)/haddock_obr.lef $(VIEW_WORK)/block.tsv
	$(VIEW_ENV) VIEWS_LEF=$< VIEWS_BLOCK=$(VIEW_WORK)/block.tsv VIEWS_NETLIST=$(VIEWS)/haddock_obr_physical.v \
	  $(VIEW_TOOL) $(PROJECT)/flow/views_lef_check.tcl > $@ 2>&1
	$(VIEW_LOG) $@ --allow ORD-2011 --expect "LEF_CHECK PASS"

# The top integrates release 1.0's pins, so the abstract must match the pin plan.
$(VIEW_REPORTS)/pins.rpt: $(VIEWS)/haddock_obr.lef $(PROJECT)/flow/pin_plan.csv
	python3 $(PROJECT)/scripts/views.py pins $^ --out $@

$(VIEW_WORK)/netlist_%.log: $(VIEW_WORK)/block.tsv $(VIEWS)/haddock_obr_slow.spef $(VIEWS)/sdc/haddock_obr_%.sdc
	$(VIEW_ENV) VIEWS_CORNER=slow VIEWS_NETLIST=$(VIEWS)/haddock_obr.v VIEWS_SPEF=$(VIEWS)/haddock_obr_slow.spef \
	  VIEWS_SDC=$(VIEWS)/sdc/haddock_obr_$*.sdc $(VIEW_TOOL) $(PROJECT)/flow/views_netlist_check.tcl > $@ 2>&1
	$(VIEW_LOG) $@ $(VIEW_ALLOW) --expect "NETLIST_CHECK PASS"

# Parasitics, extracted once: ASAP7 has one set of rules for both corners
$(VIEWS)/haddock_obr_%.spef: $(VARIANT_RESULTS)/6_final_%.spef
	cp $< $@

# Clock insertion at each corner, for the models
# The report's verdict judges the insertion targets, not the view, so only a
# report without its verdict line stops the views.
$(VIEW_REPORTS)/clock_%.rpt: $(VIEW_WORK)/func_model.sdc $(VIEWS)/haddock_obr_slow.spef $(VIEWS)/haddock_obr_fast.spef
	CHECK_CORNER=$(call view_corner,$*) CHECK_ODB=$(VARIANT_RESULTS)/6_final.odb CHECK_SPEF=$(VIEWS)/haddock_obr_$(call view_corner,$*).spef \
	  CHECK_SDC=$(VIEW_WORK)/$(call view_mode,$*)_model.sdc CHECK_REPORT=$@ \
	  $(VIEW_TOOL) $(PROJECT)/scripts/clock_report.tcl > $(VIEW_WORK)/clock_$*.log 2>&1 || true
	$(VIEW_LOG) $(VIEW_WORK)/clock_$*.log $(VIEW_ALLOW) --expect CLOCK_REPORT

# Timing models
$(VIEW_WORK)/%.raw.lib: $(VIEW_WORK)/block.tsv $(VIEWS)/haddock_obr_slow.spef $(VIEWS)/haddock_obr_fast.spef \
	  $(VIEW_WORK)/shift_model.sdc $(VIEW_WORK)/func_model.sdc
	$(VIEW_ENV) VIEWS_TASK=model VIEWS_MODE=$(call view_mode,$*) VIEWS_CORNER=$(call view_corner,$*) \
	  VIEWS_SPEF=$(VIEWS)/haddock_obr_$(call view_corner,$*).spef VIEWS_SDC=$(VIEW_WORK)/$(call view_mode,$*)_model.sdc \
	  VIEWS_OUT=$@ $(VIEW_TOOL) $(PROJECT)/flow/views_timing.tcl > $(VIEW_WORK)/model_$*.log 2>&1
	$(VIEW_LOG) $(VIEW_WORK)/model_$*.log $(VIEW_ALLOW)

# Both modes use the same tree, so the models of both take the insertion that
# the clock report measures with the functional constraints.
$(VIEWS)/haddock_obr_%.lib: $(VIEW_WORK)/%.raw.lib $(VIEW_REPORTS)/clock_func_slow.rpt $(VIEW_REPORTS)/clock_func_fast.rpt
	python3 $(PROJECT)/scripts/views.py liberty $< $@ --block $(VIEW_WORK)/block.tsv \
	  --clock-report $(VIEW_REPORTS)/clock_func_$(call view_corner,$*).rpt \
	  --title "haddock_obr, $(call view_mode,$*) mode, $(call view_corner,$*) corner"

# Port arcs of the block, and of each model read back into OpenSTA
$(VIEW_WORK)/%.block.tsv: $(VIEW_WORK)/block.tsv $(VIEWS)/haddock_obr_slow.spef $(VIEWS)/haddock_obr_fast.spef \
	  $(VIEW_WORK)/shift_ports.sdc $(VIEW_WORK)/func_ports.sdc
	$(VIEW_ENV) VIEWS_TASK=block VIEWS_MODE=$(call view_mode,$*) VIEWS_CORNER=$(call view_corner,$*) \
	  VIEWS_SPEF=$(VIEWS)/haddock_obr_$(call view_corner,$*).spef VIEWS_SDC=$(VIEW_WORK)/$(call view_mode,$*)_ports.sdc \
	  VIEWS_OUT=$@ $(VIEW_TOOL) $(PROJECT)/flow/views_timing.tcl > $(VIEW_WORK)/block_$*.log 2>&1
	$(VIEW_LOG) $(VIEW_WORK)/block_$*.log $(VIEW_ALLOW)

$(VIEW_WORK)/%.model.tsv: $(VIEWS)/haddock_obr_%.lib $(VIEW_WORK)/%.block.tsv
	VIEWS_PROJECT=$(PROJECT) VIEWS_LIB=$< VIEWS_OUT=$@ VIEWS_CLOCK_FILE=$(VIEW_WORK)/$*.block.tsv.clocks VIEWS_LOAD=5 \
	  VIEWS_CLOCKS='$(VIEW_CLOCKS)' sta -no_splash -exit $(PROJECT)/flow/views_readback.tcl > $(VIEW_WORK)/readback_$*.log 2>&1
	$(VIEW_LOG) $(VIEW_WORK)/readback_$*.log $(VIEW_ALLOW)

$(VIEW_REPORTS)/arcs.rpt: $(foreach case,$(VIEW_CASES),$(VIEW_WORK)/$(case).model.tsv)
	python3 $(PROJECT)/scripts/views.py compare --work $(VIEW_WORK) --out $@ $(VIEW_CASES)

# Gray pointer buses against the signed-off functional constraints
$(VIEW_REPORTS)/gray_%.rpt: $(VIEWS)/haddock_obr_%.spef $(VIEWS)/sdc/haddock_obr_func.sdc
	CHECK_CORNER=$* CHECK_ODB=$(VARIANT_RESULTS)/6_final.odb CHECK_SPEF=$< CHECK_SDC=$(VIEWS)/sdc/haddock_obr_func.sdc \
	  CHECK_EB_DEPTH=$(EB_DEPTH) CHECK_REPORT=$@ $(VIEW_TOOL) $(PROJECT)/scripts/gray_report.tcl > $(VIEW_WORK)/gray_$*.log 2>&1 || true
	$(VIEW_LOG) $(VIEW_WORK)/gray_$*.log $(VIEW_ALLOW) --expect GRAY_REPORT
	test $$(grep -cE '^lane[0-3] (write|read) +[0-9]+  u_lane' $@) -eq 40

$(VIEW_REPORTS)/gray_report.rpt: $(VIEW_REPORTS)/gray_slow.rpt $(VIEW_REPORTS)/gray_fast.rpt
	cat $^ > $@
