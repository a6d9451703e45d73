SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
THREADS ?= 8
STAGE := flow/common/stage.sh
# Each level's layout stages run at one fixed thread count, since placement
# and routing repeat exactly only at the count they ran at: the partition at
# four threads and the top at eight. THREADS serves the checks and sign-off.
LANE_THREADS := 4
TOP_THREADS := 8
LANE_STAGE := THREADS=$(LANE_THREADS) $(STAGE)
TOP_STAGE := THREADS=$(TOP_THREADS) $(STAGE)
PLATFORM_DIR := $(BUILD)/platform/asap7
SETUP_HASH := $(BUILD)/platform/setup.hash

export PLATFORM_DIR THREADS
export FLOW_DIR := flow
export TMPDIR := /tmp

.DEFAULT_GOAL := handoff

.PHONY: setup
setup:
	@$(STAGE) setup $(BUILD)/platform flow/common/setup.sh $(FLOW_HOME)/platforms/asap7 \
	  -- flow/common/setup.sh $(PLATFORM_DIR)

# lane partition

LANE_JSON ?= designs/mlse_lane.json
LANE_DIR := $(BUILD)/mlse_lane
LANE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_JSON))
LANE_ENV = DESIGN=mlse_lane RESULT_DIR=$(LANE_DIR) REPORT_DIR=$(LANE_DIR)/reports CLOCK_PERIOD_PS=1250

.PHONY: lane-synth
lane-synth: setup
	@mkdir -p $(LANE_DIR)/reports
	@$(LANE_STAGE) 1_synth $(LANE_DIR) $(SETUP_HASH) flow/mlse_lane/synth.tcl flow/common/abc_delay.script \
	  $(LANE_JSON) $(LANE_RTL) \
	  -- env $(LANE_ENV) RTL_FILES="$(LANE_RTL)" yosys -c flow/mlse_lane/synth.tcl
	@scripts/check_cells.py $(LANE_DIR)/1_synth.v | tee $(LANE_DIR)/reports/synth_cells.txt

LANE_FLOORPLAN_ENV = CORE_UTILIZATION=0.5 CORE_ASPECT=1.2 NUM_ENGINES=4 MACRO_CHANNEL=6

.PHONY: lane-floorplan
lane-floorplan: lane-synth
	@$(LANE_STAGE) 2_1_floorplan $(LANE_DIR) $(LANE_DIR)/1_synth.hash flow/mlse_lane/floorplan.tcl \
	  flow/common/liberty.tcl flow/common/scan_swap.tcl "$(LANE_FLOORPLAN_ENV)" \
	  -- env $(LANE_ENV) $(LANE_FLOORPLAN_ENV) openroad -no_init -exit flow/mlse_lane/floorplan.tcl

LANE_PDN_ENV = STRAP_PITCH=4.032 STRAP_WIDTH=0.216

.PHONY: lane-pdn
lane-pdn: lane-floorplan
	@$(LANE_STAGE) 2_2_pdn $(LANE_DIR) $(LANE_DIR)/2_1_floorplan.hash flow/mlse_lane/pdn.tcl "$(LANE_PDN_ENV)" \
	  -- env $(LANE_ENV) $(LANE_PDN_ENV) openroad -no_init -exit flow/mlse_lane/pdn.tcl

# The block budget is the specification's 34 mW, of which 24 mW are in the macros.
# The feed rows are those of the top's M8 straps over the partition, which
# the top's floorplan check compares.
LANE_FEED_ROWS = FEED_PITCH=9.565 FEED_VDD=3.175 FEED_VSS=5.975
LANE_DROP_ENV = SUPPLY_V=0.7 MACRO_MW=3.0 BLOCK_MW=34 DROP_LIMIT_PCT=1.0 $(LANE_FEED_ROWS)

.PHONY: lane-drop
lane-drop: lane-pdn
	@$(LANE_STAGE) 2_3_drop $(LANE_DIR) $(LANE_DIR)/2_2_pdn.hash flow/mlse_lane/drop.tcl flow/common/liberty.tcl \
	  "$(LANE_DROP_ENV)" \
	  -- env $(LANE_ENV) $(LANE_DROP_ENV) openroad -no_init -exit flow/mlse_lane/drop.tcl
	@cat $(LANE_DIR)/reports/drop_floorplan.txt

LANE_PLACE_ENV = SDC_FILE=constraints/mlse_lane/flow.sdc PLACE_DENSITY=0.62 SCAN_CHAINS=4

.PHONY: lane-place
lane-place: lane-drop
	@$(LANE_STAGE) 3_place $(LANE_DIR) $(LANE_DIR)/2_2_pdn.hash flow/mlse_lane/place.tcl \
	  flow/common/scan_stitch.tcl flow/common/liberty.tcl flow/common/read_constraints.tcl \
	  flow/common/placed_checks.tcl constraints/mlse_lane/flow.sdc \
	  constraints/mlse_lane/func.sdc "$(LANE_PLACE_ENV)" \
	  -- env $(LANE_ENV) $(LANE_PLACE_ENV) openroad -no_init -exit flow/mlse_lane/place.tcl
	@scripts/check_cells.py $(LANE_DIR)/3_place.v | tee $(LANE_DIR)/reports/place_cells.txt

.PHONY: lane-images
lane-images: lane-place
	@$(LANE_STAGE) 3_images $(LANE_DIR) $(LANE_DIR)/3_place.hash flow/mlse_lane/images.tcl \
	  -- env $(LANE_ENV) IMAGE_STAGE=place IMAGE_DB=3_place QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/mlse_lane/images.tcl

LANE_CTS_ENV = SDC_FILE=constraints/mlse_lane/flow.sdc CORNERS="slow fast"

.PHONY: lane-cts
lane-cts: lane-place
	@$(LANE_STAGE) 4_cts $(LANE_DIR) $(LANE_DIR)/3_place.hash flow/mlse_lane/cts.tcl flow/common/corners.tcl \
	  flow/common/read_constraints.tcl constraints/mlse_lane/flow.sdc constraints/mlse_lane/func.sdc \
	  '$(LANE_CTS_ENV)' \
	  -- env $(LANE_ENV) $(LANE_CTS_ENV) openroad -no_init -exit flow/mlse_lane/cts.tcl

# The trial route after placement has no overflow at this adjustment.
LANE_ROUTE_ENV = SDC_FILE=constraints/mlse_lane/flow.sdc CORNERS="slow fast" LAYER_ADJUSTMENT=0.25

.PHONY: lane-route
lane-route: lane-cts
	@$(LANE_STAGE) 5_1_grt $(LANE_DIR) $(LANE_DIR)/4_cts.hash flow/mlse_lane/route.tcl \
	  '$(LANE_ROUTE_ENV)' \
	  -- env $(LANE_ENV) $(LANE_ROUTE_ENV) openroad -no_init -exit flow/mlse_lane/route.tcl
	@$(LANE_STAGE) 5_2_route $(LANE_DIR) $(LANE_DIR)/5_1_grt.hash flow/mlse_lane/detail_route.tcl \
	  -- env $(LANE_ENV) openroad -no_init -exit flow/mlse_lane/detail_route.tcl

# Setup and hold are repaired once more on the extracted layout, with margin
# for the difference between the flow's and sign-off's parasitics.
LANE_ECO_ENV = SDC_FILE=constraints/mlse_lane/flow.sdc CORNERS="slow fast" HOLD_MARGIN_PS=8 LAYER_ADJUSTMENT=0.25

.PHONY: lane-eco
lane-eco: lane-route
	@$(LANE_STAGE) 5_3_eco $(LANE_DIR) $(LANE_DIR)/5_2_route.hash flow/mlse_lane/eco.tcl \
	  flow/common/corners.tcl flow/common/read_constraints.tcl constraints/mlse_lane/flow.sdc \
	  constraints/mlse_lane/func.sdc '$(LANE_ECO_ENV)' \
	  -- env $(LANE_ENV) $(LANE_ECO_ENV) openroad -no_init -exit flow/mlse_lane/eco.tcl

LANE_FINAL_ENV = SDC_FILE=constraints/mlse_lane/flow.sdc CORNERS="slow fast"
LANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LANE_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The histogram macro has no layout in the kit, so it stays an empty cell.
.PHONY: lane-final
lane-final: lane-eco
	@$(LANE_STAGE) 6_final $(LANE_DIR) $(LANE_DIR)/5_3_eco.hash flow/mlse_lane/final.tcl \
	  '$(LANE_FINAL_ENV)' \
	  -- env $(LANE_ENV) $(LANE_FINAL_ENV) openroad -no_init -exit flow/mlse_lane/final.tcl
	@$(LANE_STAGE) 6_gds $(LANE_DIR) $(LANE_DIR)/6_final.hash \
	  -- bash -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(LANE_DIR)/klayout.lyt \
	    --lef-files $(LANE_LEFS) --reference-dir $(LANE_DIR) \
	  && GDS_ALLOW_EMPTY="fakeregfile_64x64" klayout -zz -rd design_name=mlse_lane \
	    -rd in_def=$(LANE_DIR)/6_final.def -rd in_files="$(LANE_GDS)" -rd seal_file= \
	    -rd out_file=$(LANE_DIR)/6_final.gds -rd tech_file=$(LANE_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py'
	@$(LANE_STAGE) 6_images $(LANE_DIR) $(LANE_DIR)/6_final.hash flow/mlse_lane/images.tcl \
	  -- env $(LANE_ENV) IMAGE_STAGE=final IMAGE_DB=6_final QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init flow/mlse_lane/images.tcl

# Each timing view is written in a session of its own corner.
.PHONY: lane-views
lane-views: lane-final
	@for process in SS TT FF; do \
	  corner=$$(case $$process in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
	  $(LANE_STAGE) 7_views_$$process $(LANE_DIR) $(LANE_DIR)/6_final.hash flow/mlse_lane/views.tcl \
	    flow/common/corners.tcl constraints/mlse_lane/func.sdc \
	    -- env $(LANE_ENV) CORNERS=$$corner VIEW_PROCESS=$$process \
	    openroad -no_init -exit flow/mlse_lane/views.tcl || exit 1; \
	done
	cp $(LANE_DIR)/6_final.gds $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(LANE_DIR)/views/
	cp constraints/mlse_lane/func.sdc constraints/mlse_lane/shift.sdc $(LANE_DIR)/views/

# Hand-off views of both levels go to one folder, each level's part written
# by scripts/handoff.sh from its final stage.
HANDOFF_DIR := $(BUILD)/handoff

.PHONY: lane-handoff
lane-handoff: lane-views
	scripts/handoff.sh lane $(HANDOFF_DIR) $(LANE_DIR)

# The whole sign-off takes hours, so it is started by hand and not by CI.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change of the layout.
SIGNOFF_ARGS ?=
# sign-off's own jobs; the flow's stages keep THREADS, at which they repeat
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: lane-signoff
lane-signoff: lane-views
	signoff run signoff/mlse_lane.toml --out $(BUILD)/signoff/mlse_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The feed points follow the floorplan, so they are rewritten after it changes.
.PHONY: lane-power-sources
lane-power-sources: lane-drop
	cp $(LANE_DIR)/reports/power_sources.toml signoff/mlse_lane.power.toml

LANE_CHECK_ENV = FLOORPLAN_DB=$(LANE_DIR)/2_1_floorplan.odb PLACED_DB=$(LANE_DIR)/3_place.odb \
  CORE_UTILIZATION=0.5 SCAN_CHAINS=4 NUM_ENGINES=4 MACRO_CHANNEL=6

.PHONY: lane-check-floorplan
lane-check-floorplan: lane-place
	env $(LANE_CHECK_ENV) openroad -no_init -exit scripts/check_floorplan.tcl
	cmp $(LANE_DIR)/reports/power_sources.toml signoff/mlse_lane.power.toml \
	  || { echo "signoff/mlse_lane.power.toml is out of date: make lane-power-sources"; exit 1; }

# The top's floorplan is held to the specification's outline, keep-out,
# channels and pin sides as soon as it exists.
TOP_CHECK_DB ?= $(BUILD)/mlse_monitor/2_2_pdn.odb

.PHONY: top-check-floorplan
top-check-floorplan: top-floorplan
	env TOP_DB=$(TOP_CHECK_DB) $(LANE_FEED_ROWS) openroad -no_init -exit scripts/check_top_floorplan.tcl

.PHONY: check-withdrawn
check-withdrawn:
	scripts/check_withdrawn.sh rtl $(BUILD)

# The netlists that each level must have reached are named, so that a
# missing one fails the check. CI reaches the lane's placement and the top's
# synthesis. make signoff reaches every stage and the hand-off.
WITHDRAWN_CI = $(LANE_DIR)/1_synth.v $(LANE_DIR)/3_place.v $(LANE_DIR)/3_place.odb $(TOP_DIR)/1_synth.v
WITHDRAWN_ALL = $(WITHDRAWN_CI) $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.odb \
  $(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.odb \
  $(HANDOFF_DIR)/mlse_lane.v $(HANDOFF_DIR)/mlse_monitor.v $(HANDOFF_DIR)/mlse_lane.gds $(HANDOFF_DIR)/mlse_monitor.gds

.PHONY: check-withdrawn-ci check-withdrawn-all
check-withdrawn-ci:
	scripts/check_withdrawn.sh rtl $(WITHDRAWN_CI)
check-withdrawn-all:
	scripts/check_withdrawn.sh rtl $(WITHDRAWN_ALL) $(BUILD)

.PHONY: lane-signoff-early
lane-signoff-early: lane-place
	signoff run signoff/mlse_lane.toml --early $(LANE_DIR)/3_place.odb --out $(BUILD)/signoff_early_lane -j $(THREADS)

.PHONY: ci-lane
ci-lane: lane-place lane-images lane-check-floorplan check-withdrawn lane-signoff-early

# Each project check is run once on an input that it must reject.
SELFTEST_DIR := $(BUILD)/selftest
.PHONY: check-selftest
check-selftest: lane-place top-floorplan
	@mkdir -p $(SELFTEST_DIR)
	@! scripts/check_withdrawn.sh tests/cases/withdrawn_bad > $(SELFTEST_DIR)/withdrawn.log
	@echo "check_withdrawn rejects tests/cases/withdrawn_bad"
	@! python3 scripts/compare_abstract.py tests/cases/abstract_bad SS FF > $(SELFTEST_DIR)/abstract.log
	@grep -q '^abstract_control_in_SS FAIL' $(SELFTEST_DIR)/abstract.log
	@grep -q '^abstract_readout_out_FF FAIL' $(SELFTEST_DIR)/abstract.log
	@grep -q '^8 passed, 2 failed' $(SELFTEST_DIR)/abstract.log
	@echo "compare_abstract rejects the optimistic view tables"
	@rm -rf $(SELFTEST_DIR)/rtl_reset && cp -r rtl $(SELFTEST_DIR)/rtl_reset
	@sed -i 's/: reset_n & core_rst_n;/: reset_n;/' $(SELFTEST_DIR)/rtl_reset/top/mlse_monitor.sv
	@! grep -q 'reset_n & core_rst_n' $(SELFTEST_DIR)/rtl_reset/top/mlse_monitor.sv
	@! tests/top_power_up.sh $(SELFTEST_DIR)/rtl_reset > $(SELFTEST_DIR)/power_up.log 2>&1
	@grep '^FAIL seed' $(SELFTEST_DIR)/power_up.log
	@echo "top_power_up rejects partitions whose reset comes from the column register alone"
	@env $(LANE_ENV) OUT_DB=$(SELFTEST_DIR)/bad_place.odb PLACED_DB=$(LANE_DIR)/3_place.odb \
	  openroad -no_init -exit tests/cases/floorplan_bad/make_bad.tcl > $(SELFTEST_DIR)/make_bad.log 2>&1
	@! env $(LANE_CHECK_ENV) PLACED_DB=$(SELFTEST_DIR)/bad_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(SELFTEST_DIR)/floorplan.log 2>&1
	@grep FAIL $(SELFTEST_DIR)/floorplan.log
	@echo "check_floorplan rejects the damaged placement"
	@for sdc in missing_port unconstrained; do \
	  if env $(LANE_ENV) PLACED_DB=$(LANE_DIR)/3_place.odb SDC_FILE=tests/cases/placed_bad/$$sdc.sdc \
	    openroad -no_init -exit tests/cases/placed_bad/run_checks.tcl > $(SELFTEST_DIR)/$$sdc.log 2>&1; then \
	    echo "the placed checks accept $$sdc.sdc"; exit 1; \
	  fi; \
	  grep -h "^Error" $(SELFTEST_DIR)/$$sdc.log; \
	done
	@for damage in macro_overlap open_supply; do \
	  env $(LANE_ENV) PLACED_DB=$(LANE_DIR)/3_place.odb OUT_DB=$(SELFTEST_DIR)/$$damage.odb DAMAGE=$$damage \
	    openroad -no_init -exit tests/cases/placed_bad/damage.tcl > $(SELFTEST_DIR)/damage_$$damage.log 2>&1; \
	  if env $(LANE_ENV) PLACED_DB=$(SELFTEST_DIR)/$$damage.odb SDC_FILE=constraints/mlse_lane/flow.sdc \
	    openroad -no_init -exit tests/cases/placed_bad/run_checks.tcl > $(SELFTEST_DIR)/$$damage.log 2>&1; then \
	    echo "the placed checks accept $$damage"; exit 1; \
	  fi; \
	  grep -h "^Error" $(SELFTEST_DIR)/$$damage.log; \
	done
	@echo "the placed checks reject every bad input"
	@env TOP_DB=$(BUILD)/mlse_monitor/2_2_pdn.odb OUT_DB=$(SELFTEST_DIR)/top_bad.odb \
	  openroad -no_init -exit tests/cases/top_floorplan_bad/damage.tcl > $(SELFTEST_DIR)/top_damage.log 2>&1
	@! env TOP_DB=$(SELFTEST_DIR)/top_bad.odb $(LANE_FEED_ROWS) openroad -no_init -exit scripts/check_top_floorplan.tcl \
	  > $(SELFTEST_DIR)/top_floorplan.log 2>&1
	@grep FAIL $(SELFTEST_DIR)/top_floorplan.log
	@echo "check_top_floorplan rejects the damaged top floorplan"
	@klayout -zz -rd gds=$(SELFTEST_DIR)/wells_bad.gds -r tests/cases/wells_bad/make_bad.py
	@! klayout -zz -rd gds=$(SELFTEST_DIR)/wells_bad.gds -rd report=$(SELFTEST_DIR)/wells.txt \
	  -r scripts/check_wells.py > $(SELFTEST_DIR)/wells.log
	@grep FAIL $(SELFTEST_DIR)/wells.log
	@echo "check_wells rejects a partition strip without a tap"
	@env TOP_DB=$(TOP_DIR)/2_2_pdn.odb OUT_DB=$(SELFTEST_DIR)/drop_bad.odb \
	  openroad -no_init -exit tests/cases/drop_bad/damage.tcl > $(SELFTEST_DIR)/drop_damage.log 2>&1
	@! env $(TOP_DROP_ENV) TOP_DB=$(SELFTEST_DIR)/drop_bad.odb REPORT_DIR=$(SELFTEST_DIR) NETS=VDD \
	  openroad -no_init -exit scripts/check_drop_spread.tcl > $(SELFTEST_DIR)/drop.log 2>&1
	@grep "^FAIL VDD: .* exceeds" $(SELFTEST_DIR)/drop.log
	@echo "check_drop_spread rejects a grid without M9 in its east third"

# continuous integration: function checks of both levels beside the lane's
# flow through placement, the early sign-off of both levels and the project's
# own tests, all counted on the last line
.PHONY: lane-bench
lane-bench:
	signoff run signoff/mlse_lane.toml --only lock,design,bench --out $(BUILD)/signoff_bench_lane -j $(THREADS)

-include flow/mlse_monitor.mk

.PHONY: ci
ci:
	scripts/ci.sh

# The pictures in runs/ and the README are scaled from the flow's own images.
.PHONY: pictures
pictures:
	klayout -zz -rd src=$(LANE_DIR)/reports/final_layout.png -rd big=runs/mlse_lane/final_layout.png \
	  -rd small=runs/mlse_lane/final_layout_small.png -r scripts/scale_image.py
	klayout -zz -rd src=$(TOP_DIR)/reports/final_layout.png -rd big=runs/mlse_monitor/final_layout_v1.png \
	  -rd small=runs/mlse_monitor/final_layout_v1_small.png -r scripts/scale_image.py

# hand-off views of both levels: GDS, LEF, Liberty, netlists, SPEF and SDC
.PHONY: handoff
handoff: lane-handoff top-handoff
	@ls -l $(HANDOFF_DIR)

# The partition's LEF against its routed database, and its Liberty views
# against flat timing of the top at SS and FF. The flat sessions take about
# six minutes each on two threads.
.PHONY: check-lane-lef check-abstract check-handoff
check-lane-lef:
	env LANE_DB=$(LANE_DIR)/6_final.odb LANE_LEF=$(HANDOFF_DIR)/mlse_lane.lef \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  openroad -python -exit scripts/check_lane_lef.py 2>&1 | grep -E '^(ok|FAIL|check_lane_lef)'
check-abstract:
	scripts/check_abstract_timing.sh $(HANDOFF_DIR)
check-handoff: handoff
	$(MAKE) check-lane-lef check-abstract

# A damaged LEF against the routed partition. It needs the routed lane, so
# it stays out of check-selftest.
.PHONY: handoff-selftest
handoff-selftest: lane-handoff
	@mkdir -p $(SELFTEST_DIR)
	tests/cases/lef_bad/damage.py $(HANDOFF_DIR)/mlse_lane.lef $(SELFTEST_DIR)/mlse_lane_bad.lef
	@! env LANE_DB=$(LANE_DIR)/6_final.odb LANE_LEF=$(SELFTEST_DIR)/mlse_lane_bad.lef \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  openroad -python -exit scripts/check_lane_lef.py > $(SELFTEST_DIR)/lef.log 2>&1
	@grep -E '^FAIL' $(SELFTEST_DIR)/lef.log
	@echo "check_lane_lef rejects the damaged LEF"

# Both levels from scratch to GDS, sign-off of each and the project's own
# checks. It takes hours, so CI does not run it.
.PHONY: signoff
signoff:
	THREADS=$(THREADS) scripts/signoff.sh
