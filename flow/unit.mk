# bm25_unit: partition views, synthesis, floorplan, power grid and placement
include flow/common/tools.mk

UNIT := $(BUILD)/bm25_unit
UNIT_VIEWS := $(UNIT)/views

# RTL of the unit, from its design file where there is one. The partition's
# own top is left out, because synthesis takes it from its views.
ifneq ($(wildcard designs/bm25_unit.json),)
UNIT_ALL_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bm25_unit.json"))["files"]))')
else
UNIT_ALL_RTL := $(sort $(wildcard rtl/*.sv))
endif
UNIT_RTL := $(filter-out rtl/bm25_part.sv,$(filter rtl/%,$(UNIT_ALL_RTL)))
ifeq ($(strip $(UNIT_RTL)),)
$(error no RTL for bm25_unit)
endif

# partition views
# The views come from the routed partition. The CI's early sign-off takes
# them from the placed one (UNIT_PART_STAGE=3_place) to stay short. Views
# of an unrouted partition are for trials only: those of its global route
# gave a mean clock arrival at the port registers of 204.1 ps at the slow
# corner against 301.5 ps routed, and a top balanced to them missed hold
# at the partition pins (run record "Top on early partition views, routed and signed off, and a second top on the routed partition's views").
UNIT_PART_STAGE ?= 6_final
UNIT_PART_DB := $(BUILD)/bm25_part/$(UNIT_PART_STAGE).odb
UNIT_CORNERS := slow typical fast

# synthesis
# ABC's delay target in ps, well under the period (run record "Top-level setup misses traced to RTL and synthesis")
export UNIT_ABC_DELAY := 350

# floorplan
export UNIT_CORE_MARGIN := 1.08
export UNIT_TRACK_USE := 0.6
export UNIT_CONTROL_WIRES := 40

# regions
export UNIT_REGION_DENSITY := 0.3
export UNIT_REGION_MIN_LENGTH := 10.0

# power grid
export UNIT_BUMP_PITCH := 50.0

# placement
export UNIT_SIGNAL_LAYERS := M2-M7
export UNIT_PLACE_DENSITY := 0.50
export UNIT_GATE_GROUP := 16
export UNIT_GATE_CELL := ICGx4_ASAP7_75t_L

# clock tree
export UNIT_CLOCK_LAYERS := M4-M7
export UNIT_CLOCK_ROOT := BUFx16f_ASAP7_75t_L
export UNIT_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export UNIT_CLOCK_CLUSTER := 20
export UNIT_CLOCK_SPACING := 60
export UNIT_CLOCK_DIAMETER := 50
export UNIT_CLOCK_REACH := 120
export UNIT_CLOCK_REGISTER_REACH := 25
export UNIT_CLOCK_RC_LAYER := M4
export UNIT_PORT_CLOCK_GROUP := 16
export UNIT_PORT_CLOCK_DIAMETER := 40
export UNIT_PORT_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
# delay stages for sinks left early: limit in ps, buffer, passes
export UNIT_CLOCK_EARLY_LIMIT := 20
export UNIT_CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export UNIT_CLOCK_DELAY_PASSES := 8
export UNIT_ECO_HOLD_MARGIN := 12
export UNIT_HOLD_MARGIN := 20
export UNIT_SLEW_TARGET := 300
# margins, in percent of the limits, of the repair at global route
export UNIT_SLEW_MARGIN := 20
export UNIT_CAP_MARGIN := 10

# legalization
# Apart from the south port buffers' band, rows are only in the spine, and
# a repair buffer placed over a partition can be up to 130 um from it.
UNIT_DISPLACEMENT := -max_displacement {80 150}

# routing
export UNIT_ADJUST_LOW := 0.35
export UNIT_ADJUST_HIGH := 0.2

UNIT_SETTINGS = $(UNIT_CORE_MARGIN) $(UNIT_TRACK_USE) $(UNIT_CONTROL_WIRES) $(UNIT_REGION_DENSITY) \
  $(UNIT_REGION_MIN_LENGTH) $(UNIT_BUMP_PITCH) $(UNIT_SIGNAL_LAYERS) $(UNIT_PLACE_DENSITY) threads=$(THREADS)

$(UNIT)/%: export UNIT_BUILD := $(UNIT)
$(UNIT)/%: export UNIT_VIEWS := $(UNIT_VIEWS)
$(UNIT)/%: export LIB_DIR := $(UNIT)/lib
$(UNIT)/%: export THREADS := $(THREADS)

# the back-end scripts' names for this level
$(UNIT)/%: export LEVEL_BUILD = $(UNIT)
$(UNIT)/%: export LEVEL_VIEWS = $(UNIT_VIEWS)
$(UNIT)/%: export LEVEL_SDC = $(UNIT_SDC)
$(UNIT)/%: export LEVEL_SRAMS = 0
$(UNIT)/%: export LEVEL_SIGNAL_LAYERS = $(UNIT_SIGNAL_LAYERS)
$(UNIT)/%: export LEVEL_CLOCK_LAYERS = $(UNIT_CLOCK_LAYERS)
$(UNIT)/%: export LEVEL_CLOCK_ROOT = $(UNIT_CLOCK_ROOT)
$(UNIT)/%: export LEVEL_CLOCK_BUFFERS = $(UNIT_CLOCK_BUFFERS)
$(UNIT)/%: export LEVEL_CLOCK_CLUSTER = $(UNIT_CLOCK_CLUSTER)
$(UNIT)/%: export LEVEL_CLOCK_DIAMETER = $(UNIT_CLOCK_DIAMETER)
$(UNIT)/%: export LEVEL_CLOCK_SPACING = $(UNIT_CLOCK_SPACING)
$(UNIT)/%: export LEVEL_HOLD_MARGIN = $(UNIT_HOLD_MARGIN)
$(UNIT)/%: export LEVEL_ECO_HOLD_MARGIN = $(UNIT_ECO_HOLD_MARGIN)
$(UNIT)/%: export LEVEL_SLEW_TARGET = $(UNIT_SLEW_TARGET)
$(UNIT)/%: export LEVEL_SLEW_MARGIN = $(UNIT_SLEW_MARGIN)
$(UNIT)/%: export LEVEL_CAP_MARGIN = $(UNIT_CAP_MARGIN)
$(UNIT)/%: export LEVEL_ADJUST_LOW = $(UNIT_ADJUST_LOW)
$(UNIT)/%: export LEVEL_ADJUST_HIGH = $(UNIT_ADJUST_HIGH)
$(UNIT)/%: export LEVEL_DISPLACEMENT = $(UNIT_DISPLACEMENT)

UNIT_TIME = /usr/bin/time -f "$(@F) %e s %M kB" -a -o $(UNIT)/run_times.txt
UNIT_COMMON := flow/common/asap7.tcl flow/common/strict_sdc.tcl flow/common/rc.tcl flow/common/report.tcl
UNIT_SDC := constraints/bm25_unit_flow.sdc
UNIT_PART_VIEWS := $(UNIT_VIEWS)/bm25_part.lef $(foreach corner,$(UNIT_CORNERS),$(UNIT_VIEWS)/bm25_part_$(corner).lib)

.PHONY: part-abstract unit-synth unit-floorplan unit-gpl unit-place unit-cts unit-grt unit-route unit-eco unit-trim unit-final
part-abstract: $(UNIT_PART_VIEWS)
unit-synth: $(UNIT)/1_synth.v
unit-floorplan: $(UNIT)/2_floorplan.odb
unit-gpl: $(UNIT)/3_1_gpl.odb
unit-place: $(UNIT)/3_place.odb
unit-cts: $(UNIT)/4_cts.odb
unit-grt: $(UNIT)/5_1_grt.odb
unit-route: $(UNIT)/5_2_route.odb
unit-eco: $(UNIT)/5_4_eco.odb
unit-trim: $(UNIT)/5_5_trim.odb
unit-final: $(UNIT)/6_final.gds

# Liberty, unzipped from the platform
$(UNIT)/lib/.unzipped: flow/common/unzip_liberty.sh
	flow/common/unzip_liberty.sh $(UNIT)/lib
	touch $@

# partition views, one corner a session
UNIT_VIEW_SESSION = VIEW_CORNER=$(1) VIEW_DIR=$(UNIT_VIEWS) PART_DB=$(UNIT_PART_DB) \
  $(UNIT_TIME) $(OPENROAD) -log $(UNIT_VIEWS)/bm25_part_$(1).log flow/unit/abstract.tcl

$(UNIT_VIEWS)/bm25_part_%.stamp: $(UNIT_PART_DB) FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(UNIT_PART_DB) flow/unit/abstract.tcl flow/unit/part_view.sdc flow/common/asap7.tcl

.PRECIOUS: $(UNIT_VIEWS)/bm25_part_%.stamp

$(UNIT_VIEWS)/bm25_part_slow.lib $(UNIT_VIEWS)/bm25_part.lef $(UNIT_VIEWS)/bm25_part_slow.latency &: $(UNIT_VIEWS)/bm25_part_slow.stamp | $(UNIT)/lib/.unzipped
	$(call UNIT_VIEW_SESSION,slow)

$(UNIT_VIEWS)/bm25_part_%.lib: $(UNIT_VIEWS)/bm25_part_%.stamp | $(UNIT)/lib/.unzipped
	$(call UNIT_VIEW_SESSION,$*)

# synthesis
$(UNIT)/1_synth.stamp: $(UNIT_VIEWS)/bm25_part_slow.lib FORCE
	@$(STAMP) $@ $(YOSYS_VERSION) --text "abc_delay=$(UNIT_ABC_DELAY)" flow/unit/synth.tcl flow/common/asap7.tcl \
	  $(UNIT_VIEWS)/bm25_part_slow.lib $(UNIT_RTL)

$(UNIT)/1_synth.v: $(UNIT)/1_synth.stamp | $(UNIT)/lib/.unzipped
	UNIT_RTL="$(UNIT_RTL)" UNIT_PART_LIB=$(UNIT_VIEWS)/bm25_part_slow.lib TMPDIR=/tmp \
	  $(UNIT_TIME) $(YOSYS) -q -l $(UNIT)/1_synth.log -c flow/unit/synth.tcl
	python3 flow/common/cell_mix.py $(UNIT)/synth_stat.json >> $(UNIT)/synth_stat.txt

# floorplan: outline and spine, partitions and keep-out, pins, regions, taps and power grid
$(UNIT)/2_1_outline.stamp: $(UNIT)/1_synth.v $(UNIT_PART_VIEWS) FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_SETTINGS)" $(UNIT)/1_synth.v $(UNIT_PART_VIEWS) \
	  flow/unit/floorplan.tcl flow/common/floorplan.toml flow/common/figures.tcl $(UNIT_COMMON) $(UNIT_SDC)

$(UNIT)/2_1_outline.odb: $(UNIT)/2_1_outline.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/2_1_outline.log flow/unit/floorplan.tcl

$(UNIT)/2_2_blocks.stamp: $(UNIT)/2_1_outline.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(UNIT)/2_1_outline.odb $(UNIT)/floorplan.toml flow/unit/blocks.py \
	  flow/common/floorplan.toml

$(UNIT)/2_2_blocks.odb: $(UNIT)/2_2_blocks.stamp
	$(UNIT_TIME) $(OPENROAD_PYTHON) -log $(UNIT)/2_2_blocks.log flow/unit/blocks.py

$(UNIT)/2_3_pins.stamp: $(UNIT)/2_2_blocks.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(UNIT)/2_2_blocks.odb flow/unit/pins.py flow/common/floorplan.toml

$(UNIT)/2_3_pins.odb: $(UNIT)/2_3_pins.stamp
	$(UNIT_TIME) $(OPENROAD_PYTHON) -log $(UNIT)/2_3_pins.log flow/unit/pins.py

$(UNIT)/2_4_regions.stamp: $(UNIT)/2_3_pins.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_SETTINGS)" $(UNIT)/2_3_pins.odb $(UNIT)/floorplan.toml \
	  flow/unit/regions.py flow/common/floorplan.toml

$(UNIT)/2_4_regions.odb: $(UNIT)/2_4_regions.stamp
	$(UNIT_TIME) $(OPENROAD_PYTHON) -log $(UNIT)/2_4_regions.log flow/unit/regions.py

$(UNIT)/2_5_scan.stamp: $(UNIT)/2_4_regions.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(UNIT)/2_4_regions.odb flow/unit/scan_swap.py flow/common/scan.py

$(UNIT)/2_5_scan.odb: $(UNIT)/2_5_scan.stamp
	$(UNIT_TIME) $(OPENROAD_PYTHON) -log $(UNIT)/2_5_scan.log flow/unit/scan_swap.py

$(UNIT)/2_floorplan.stamp: $(UNIT)/2_5_scan.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_SETTINGS)" $(UNIT)/2_5_scan.odb flow/unit/pdn.tcl \
	  flow/common/check_supply.tcl flow/common/asap7.tcl

$(UNIT)/2_floorplan.odb: $(UNIT)/2_floorplan.stamp
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/2_5_pdn.log flow/unit/pdn.tcl
	$(OPENROAD_PYTHON) flow/common/check_macros.py $@ || { rm -f $@; exit 1; }
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(UNIT)/2_floorplan.rpt

# global placement
$(UNIT)/3_1_gpl.stamp: $(UNIT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_SETTINGS)" $(UNIT)/2_floorplan.odb $(UNIT_VIEWS)/bm25_part_slow.lib \
	  flow/unit/global_place.tcl flow/unit/scan_stitch.py flow/unit/check_gpl.tcl flow/common/scan.py $(UNIT_COMMON) $(UNIT_SDC)

$(UNIT)/3_1_gpl.odb: $(UNIT)/3_1_gpl.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/3_1_gpl.log flow/unit/global_place.tcl
	$(UNIT_TIME) $(OPENROAD_PYTHON) -log $(UNIT)/3_1_stitch.log flow/unit/scan_stitch.py
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/3_1_check.log flow/unit/check_gpl.tcl
	mv $(UNIT)/3_1_gpl_stitched.odb $@
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(UNIT)/3_1_gpl.rpt

# repair and detailed placement
$(UNIT)/3_place.stamp: $(UNIT)/3_1_gpl.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_SETTINGS) gates=$(UNIT_GATE_GROUP) $(UNIT_GATE_CELL)" $(UNIT)/3_1_gpl.odb $(UNIT_VIEWS)/bm25_part_slow.lib \
	  flow/unit/place.tcl flow/unit/gate_split.tcl $(UNIT_COMMON) $(UNIT_SDC)

$(UNIT)/3_place.odb: $(UNIT)/3_place.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/3_place.log flow/unit/place.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(UNIT)/3_place.rpt

# clock tree, routing and final stages
UNIT_BACKEND := $(UNIT_COMMON) flow/common/corners.tcl flow/backend/level.tcl $(UNIT_SDC) \
  $(foreach corner,slow fast,$(UNIT_VIEWS)/bm25_part_$(corner).lib)
UNIT_BACKEND_SETTINGS = $(UNIT_SIGNAL_LAYERS) $(UNIT_CLOCK_LAYERS) $(UNIT_CLOCK_ROOT) $(UNIT_CLOCK_BUFFERS) \
  $(UNIT_CLOCK_CLUSTER) $(UNIT_CLOCK_DIAMETER) $(UNIT_CLOCK_SPACING) $(UNIT_HOLD_MARGIN) $(UNIT_ADJUST_LOW) $(UNIT_ADJUST_HIGH) \
  $(UNIT_DISPLACEMENT) slew_margin=$(UNIT_SLEW_MARGIN) cap_margin=$(UNIT_CAP_MARGIN) threads=$(THREADS)

$(UNIT)/4_cts.stamp: $(UNIT)/3_place.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_BACKEND_SETTINGS) reach=$(UNIT_CLOCK_REACH) $(UNIT_CLOCK_REGISTER_REACH) ports=$(UNIT_PORT_CLOCK_GROUP) $(UNIT_PORT_CLOCK_DIAMETER) $(UNIT_PORT_CLOCK_BUFFER) early=$(UNIT_CLOCK_EARLY_LIMIT) $(UNIT_CLOCK_DELAY_BUFFER) $(UNIT_CLOCK_DELAY_PASSES) rc=$(UNIT_CLOCK_RC_LAYER)" $(UNIT)/3_place.odb \
	  flow/unit/cts.tcl flow/unit/clock_balance.tcl flow/backend/cts.tcl $(UNIT_VIEWS)/bm25_part_slow.latency \
	  $(UNIT_BACKEND)

$(UNIT)/4_cts.odb: $(UNIT)/4_cts.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/4_cts.log flow/unit/cts.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(UNIT)/4_cts.rpt

$(UNIT)/5_1_grt.stamp: $(UNIT)/4_cts.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_BACKEND_SETTINGS) rc=$(UNIT_CLOCK_RC_LAYER)" $(UNIT)/4_cts.odb flow/unit/global_route.tcl \
	  flow/backend/global_route.tcl $(UNIT_BACKEND)

$(UNIT)/5_1_grt.odb: $(UNIT)/5_1_grt.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/5_1_grt.log flow/unit/global_route.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(UNIT)/5_1_grt.rpt

$(UNIT)/5_1_reroute.stamp: $(UNIT)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_BACKEND_SETTINGS)" $(UNIT)/5_1_grt.odb flow/unit/reroute.tcl \
	  $(UNIT_BACKEND)

$(UNIT)/5_1_reroute.odb: $(UNIT)/5_1_reroute.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/5_1_reroute.log flow/unit/reroute.tcl

# Detailed routing of the top is the longest stage and runs alone on the
# machine, so it has a thread count of its own, pinned like THREADS: the
# router's result repeats only at the same count.
UNIT_ROUTE_THREADS ?= 14

$(UNIT)/5_2_route.stamp: $(UNIT)/5_1_reroute.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(UNIT_BACKEND_SETTINGS) route_threads=$(UNIT_ROUTE_THREADS)" $(UNIT)/5_1_reroute.odb \
	  flow/unit/detail_route.tcl flow/common/asap7.tcl

$(UNIT)/5_2_route.odb: $(UNIT)/5_2_route.stamp
	THREADS=$(UNIT_ROUTE_THREADS) $(UNIT_TIME) $(OPENROAD) -log $(UNIT)/5_2_route.log flow/unit/detail_route.tcl

# slew repair by threshold-voltage swap on the routed database
$(UNIT)/5_3_slew.stamp: $(UNIT)/5_2_route.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "slew $(UNIT_SLEW_TARGET)" $(UNIT)/5_2_route.odb \
	  flow/backend/slew_swap.tcl flow/backend/slew_apply.tcl $(UNIT_BACKEND)

$(UNIT)/5_3_slew.odb: $(UNIT)/5_3_slew.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/5_3_slew.log flow/backend/slew_swap.tcl
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/5_3_slew_apply.log flow/backend/slew_apply.tcl

# timing ECO on the routed and swapped database
# Timing tables from one session a mode and corner, side by side on the
# slew stage's extraction, then the plan, then the edits and detailed
# routing afresh, alone on the machine at the routing stage's thread count.
UNIT_ECO_TABLES := func:SS func:TT func:FF shift:FF
UNIT_ECO_SESSION = LIB_DIR=$(UNIT)/lib LEVEL_VIEWS=$(UNIT_VIEWS) THREADS=3 ECO_MODE=$(word 1,$(subst :, ,$(1))) \
  ECO_CORNER=$(word 2,$(subst :, ,$(1))) ECO_DB=$(UNIT)/5_3_slew.odb ECO_SPEF=$(UNIT)/5_3_slew.spef \
  ECO_TABLE=$(UNIT)/eco/$(subst :,_,$(1)).tsv $(OPENROAD) -log $(UNIT)/eco/$(subst :,_,$(1)).log flow/unit/eco_measure.tcl

$(UNIT)/5_4_eco.stamp: $(UNIT)/5_3_slew.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "eco $(UNIT_ECO_TABLES) $(UNIT_BACKEND_SETTINGS) route_threads=$(UNIT_ROUTE_THREADS)" \
	  $(UNIT)/5_3_slew.odb $(UNIT)/5_3_slew.spef flow/unit/eco.tcl flow/unit/eco_measure.tcl flow/unit/eco_plan.py \
	  constraints/bm25_unit_func.sdc constraints/bm25_unit_shift.sdc $(UNIT_PART_VIEWS) $(UNIT_BACKEND)

$(UNIT)/5_4_eco.odb: $(UNIT)/5_4_eco.stamp | $(UNIT)/lib/.unzipped
	rm -rf $(UNIT)/eco
	mkdir -p $(UNIT)/eco
	$(foreach table,$(UNIT_ECO_TABLES),($(call UNIT_ECO_SESSION,$(table))) & ) wait
	python3 flow/unit/eco_plan.py $(foreach table,$(UNIT_ECO_TABLES),--table $(table):$(UNIT)/eco/$(subst :,_,$(table)).tsv) \
	  --out $(UNIT)/eco/plan.tcl > $(UNIT)/eco/plan.txt
	cat $(UNIT)/eco/plan.txt
	ECO_PLAN=$(UNIT)/eco/plan.tcl THREADS=$(UNIT_ROUTE_THREADS) $(UNIT_TIME) $(OPENROAD) -log $(UNIT)/5_4_eco.log flow/unit/eco.tcl

# trim round on the ECO's routed result
# The same tables, taken on the ECO's extraction, and a plan of small
# edits: clock stages for the gates still near the early limit, hold
# buffers off or larger and faster twins on the paths still short of
# setup, and hold buffers at D or, where D lacks setup room, on the short
# path's own pins. Routed afresh like the ECO. The tables list the pins
# of hold paths under UNIT_TRIM_PATH_SLACK ps, the bound of their hold rows.
UNIT_TRIM_PATH_SLACK := 100
UNIT_TRIM_SESSION = LIB_DIR=$(UNIT)/lib LEVEL_VIEWS=$(UNIT_VIEWS) THREADS=3 ECO_PATH_SLACK=$(UNIT_TRIM_PATH_SLACK) ECO_PATH_TABLE=$(UNIT)/trim/$(subst :,_,$(1))_paths.tsv ECO_MODE=$(word 1,$(subst :, ,$(1))) \
  ECO_CORNER=$(word 2,$(subst :, ,$(1))) ECO_DB=$(UNIT)/5_4_eco.odb ECO_SPEF=$(UNIT)/5_4_eco.spef \
  ECO_TABLE=$(UNIT)/trim/$(subst :,_,$(1)).tsv $(OPENROAD) -log $(UNIT)/trim/$(subst :,_,$(1)).log flow/unit/eco_measure.tcl

$(UNIT)/5_5_trim.stamp: $(UNIT)/5_4_eco.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "trim $(UNIT_ECO_TABLES) path_slack=$(UNIT_TRIM_PATH_SLACK) $(UNIT_BACKEND_SETTINGS) route_threads=$(UNIT_ROUTE_THREADS)" \
	  $(UNIT)/5_4_eco.odb $(UNIT)/5_4_eco.spef flow/unit/trim.tcl flow/unit/eco_measure.tcl flow/unit/path_pins.tcl flow/unit/trim_plan.py \
	  flow/unit/eco_plan.py constraints/bm25_unit_func.sdc constraints/bm25_unit_shift.sdc $(UNIT_PART_VIEWS) $(UNIT_BACKEND)

$(UNIT)/5_5_trim.odb: $(UNIT)/5_5_trim.stamp | $(UNIT)/lib/.unzipped
	rm -rf $(UNIT)/trim
	mkdir -p $(UNIT)/trim
	$(foreach table,$(UNIT_ECO_TABLES),($(call UNIT_TRIM_SESSION,$(table))) & ) wait
	python3 flow/unit/trim_plan.py $(foreach table,$(UNIT_ECO_TABLES),--table $(table):$(UNIT)/trim/$(subst :,_,$(table)).tsv --paths $(table):$(UNIT)/trim/$(subst :,_,$(table))_paths.tsv) \
	  --out $(UNIT)/trim/plan.tcl > $(UNIT)/trim/plan.txt
	cat $(UNIT)/trim/plan.txt
	TRIM_PLAN=$(UNIT)/trim/plan.tcl THREADS=$(UNIT_ROUTE_THREADS) $(UNIT_TIME) $(OPENROAD) -log $(UNIT)/5_5_trim.log flow/unit/trim.tcl

# final database, netlist, extraction and GDS with eight routed partitions
$(UNIT)/6_final.stamp: $(UNIT)/5_5_trim.odb $(BUILD)/bm25_part/6_final.gds FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(UNIT)/5_5_trim.odb $(BUILD)/bm25_part/6_final.gds flow/unit/final.tcl \
	  flow/common/stream_gds.sh $(UNIT_BACKEND)

$(UNIT)/6_final.gds: $(UNIT)/6_final.stamp | $(UNIT)/lib/.unzipped
	$(UNIT_TIME) $(OPENROAD) -log $(UNIT)/6_final.log flow/unit/final.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $(UNIT)/6_final.odb > $(UNIT)/6_final.rpt
	$(UNIT_TIME) flow/common/stream_gds.sh bm25_unit $(UNIT)/6_final.def $@.tmp.gds $(UNIT)/stream \
	  $(UNIT_VIEWS)/bm25_part.lef -- $(BUILD)/bm25_part/6_final.gds > $(UNIT)/6_stream.log 2>&1
	! grep -q ERROR $(UNIT)/6_stream.log
	mv $@.tmp.gds $@
