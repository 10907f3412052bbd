# bm25_part: synthesis, floorplan, scan, power grid and placement
include flow/common/tools.mk

PART := $(BUILD)/bm25_part

# RTL of the partition, from its design file where there is one
ifneq ($(wildcard designs/bm25_part.json),)
PART_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bm25_part.json"))["files"]))')
ifeq ($(strip $(PART_RTL)),)
$(error designs/bm25_part.json lists no files)
endif
else
PART_RTL := \
  rtl/bm25_pkg.sv \
  rtl/sync_2ff.sv \
  rtl/clock_gate.sv \
  rtl/sram_256x64.sv \
  rtl/sram_collar.sv \
  rtl/part_reset.sv \
  rtl/part_intake.sv \
  rtl/score_lane.sv \
  rtl/lane_crossbar.sv \
  rtl/bank_queue.sv \
  rtl/acc_bank.sv \
  rtl/part_control.sv \
  rtl/bank_sweep.sv \
  rtl/heap_stage.sv \
  rtl/topk_heap.sv \
  rtl/mbist_engine.sv \
  rtl/bm25_part.sv
endif

# floorplan
# The outline holds the cells at 53% once scan, hold buffers at the macro
# pins (about 270 um2) and the growth to routing are in. The growth is the
# 21% that the routed partition of run record "Partition with a fanout limit of 40, from an empty build" showed, mostly hold
# buffers; the middle of the kit's 8 to 24% left that partition at 54.2%.
# A core margin of 2.16 um keeps the rows and the M4 tracks on one grid, so
# the macros' pins stay on track.
export PART_UTILIZATION := 0.53
export PART_HOLD_AREA := 270
export PART_ROUTING_GROWTH := 0.21
export PART_CORE_MARGIN := 2.16

# macros
# A 6 um channel takes the pins of two banks with about five hold buffers
# for each input. The band above the banks holds their queues and
# read-modify-write registers.
export PART_PIN_CHANNEL := 6.0
export PART_BANK_BAND := 18.0
export PART_ROW_HALO := 1.0

# pins
export PART_PIN_LAYER := M5
export PART_PIN_KEEPOUT_MARGIN := 3.0

# placement
export PART_SIGNAL_LAYERS := M2-M6
export PART_PLACE_DENSITY := 0.60

# clock tree
# LVT buffers keep the insertion delay short, which the unit's tree has to
# match. Clock wires run on M4 to M6, where the estimate takes them.
export PART_CLOCK_LAYERS := M4-M6
export PART_CLOCK_ROOT := BUFx12_ASAP7_75t_L
export PART_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PART_CLOCK_CLUSTER := 20
export PART_CLOCK_SPACING :=
export PART_CLOCK_DIAMETER := 40
export PART_ECO_HOLD_MARGIN := 12
# The SRAMs' hold checks get 10 ps more in the flow constraints.
export PART_HOLD_MARGIN := 18
export PART_SLEW_TARGET := 300
# Paths under this setup slack on the routed partition take SLVT cells
# (flow/backend/setup_swap.tcl). Flat timing of the top read setup inside
# a partition 9.7 ps worse than the partition alone (-3.7 against +6.0 ps
# with a target of 5 ps, run record "Rebuild for the partition outline, the south test pins and the merge keys").
export PART_SETUP_TARGET := 15
# margins, in percent of the limits, of the repair at global route
export PART_SLEW_MARGIN := 10
export PART_CAP_MARGIN := 10

# routing
export PART_ADJUST_LOW := 0.35
export PART_ADJUST_HIGH := 0.2

PART_SETTINGS = $(PART_UTILIZATION) $(PART_HOLD_AREA) $(PART_ROUTING_GROWTH) $(PART_CORE_MARGIN) \
  $(PART_PIN_CHANNEL) $(PART_BANK_BAND) $(PART_ROW_HALO) $(PART_PIN_LAYER) $(PART_PIN_KEEPOUT_MARGIN) \
  $(PART_SIGNAL_LAYERS) $(PART_PLACE_DENSITY) threads=$(THREADS)
PART_BACKEND_SETTINGS = $(PART_SIGNAL_LAYERS) $(PART_CLOCK_LAYERS) $(PART_CLOCK_ROOT) $(PART_CLOCK_BUFFERS) \
  $(PART_CLOCK_CLUSTER) $(PART_CLOCK_DIAMETER)$(if $(PART_CLOCK_SPACING), spacing=$(PART_CLOCK_SPACING)) $(PART_HOLD_MARGIN) $(PART_ADJUST_LOW) $(PART_ADJUST_HIGH) \
  slew_margin=$(PART_SLEW_MARGIN) cap_margin=$(PART_CAP_MARGIN) threads=$(THREADS)

$(PART)/%: export PART_BUILD := $(PART)
# A partition target made as a prerequisite of a top target inherits the
# top's target variables, and the back-end scripts read LEVEL_VIEWS as the
# top's partition views; a partition has none, and an empty value reads as
# none.
$(PART)/%: export LEVEL_VIEWS =
$(PART)/%: export LIB_DIR := $(PART)/lib
$(PART)/%: export THREADS := $(THREADS)

# the back-end scripts' names for this level
$(PART)/%: export LEVEL_BUILD = $(PART)
$(PART)/%: export LEVEL_SDC = $(PART_SDC)
$(PART)/%: export LEVEL_SRAMS = 10
$(PART)/%: export LEVEL_SIGNAL_LAYERS = $(PART_SIGNAL_LAYERS)
$(PART)/%: export LEVEL_CLOCK_LAYERS = $(PART_CLOCK_LAYERS)
$(PART)/%: export LEVEL_CLOCK_ROOT = $(PART_CLOCK_ROOT)
$(PART)/%: export LEVEL_CLOCK_BUFFERS = $(PART_CLOCK_BUFFERS)
$(PART)/%: export LEVEL_CLOCK_CLUSTER = $(PART_CLOCK_CLUSTER)
$(PART)/%: export LEVEL_CLOCK_DIAMETER = $(PART_CLOCK_DIAMETER)
$(PART)/%: export LEVEL_CLOCK_SPACING = $(PART_CLOCK_SPACING)
$(PART)/%: export LEVEL_HOLD_MARGIN = $(PART_HOLD_MARGIN)
$(PART)/%: export LEVEL_ECO_HOLD_MARGIN = $(PART_ECO_HOLD_MARGIN)
$(PART)/%: export LEVEL_SLEW_TARGET = $(PART_SLEW_TARGET)
$(PART)/%: export LEVEL_SETUP_TARGET = $(PART_SETUP_TARGET)
$(PART)/%: export LEVEL_SLEW_MARGIN = $(PART_SLEW_MARGIN)
$(PART)/%: export LEVEL_CAP_MARGIN = $(PART_CAP_MARGIN)
$(PART)/%: export LEVEL_ADJUST_LOW = $(PART_ADJUST_LOW)
$(PART)/%: export LEVEL_ADJUST_HIGH = $(PART_ADJUST_HIGH)
$(PART)/%: export LEVEL_DISPLACEMENT =

PART_TIME = /usr/bin/time -f "$(@F) %e s %M kB" -a -o $(PART)/run_times.txt
PART_COMMON := flow/common/asap7.tcl flow/common/strict_sdc.tcl flow/common/rc.tcl flow/common/report.tcl \
  flow/common/check_supply.tcl
PART_SDC := constraints/bm25_part_flow.sdc

.PHONY: part-synth part-floorplan part-gpl part-place part-cts part-grt part-route part-eco part-final
part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_floorplan.odb
part-gpl: $(PART)/3_1_gpl.odb
part-place: $(PART)/3_place.odb
part-cts: $(PART)/4_cts.odb
part-grt: $(PART)/5_1_grt.odb
part-route: $(PART)/5_2_route.odb
part-eco: $(PART)/5_3_eco.odb
part-final: $(PART)/6_final.gds

# Liberty, unzipped from the platform
$(PART)/lib/.unzipped: flow/common/unzip_liberty.sh
	flow/common/unzip_liberty.sh $(PART)/lib
	touch $@

# synthesis
$(PART)/1_synth.stamp: FORCE
	@$(STAMP) $@ $(YOSYS_VERSION) flow/part/synth.tcl flow/common/asap7.tcl $(PART_RTL)

$(PART)/1_synth.v: $(PART)/1_synth.stamp | $(PART)/lib/.unzipped
	PART_RTL="$(PART_RTL)" TMPDIR=/tmp $(PART_TIME) $(YOSYS) -q -l $(PART)/1_synth.log -c flow/part/synth.tcl
	python3 flow/common/cell_mix.py $(PART)/synth_stat.json >> $(PART)/synth_stat.txt

# floorplan: outline, macros, pins, scan flops, taps and power grid
$(PART)/2_1_outline.stamp: $(PART)/1_synth.v FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_SETTINGS)" $(PART)/1_synth.v flow/part/floorplan.tcl \
	  flow/common/floorplan.toml flow/common/figures.tcl $(PART_COMMON) $(PART_SDC)

$(PART)/2_1_outline.odb: $(PART)/2_1_outline.stamp
	$(PART_TIME) $(OPENROAD) -log $(PART)/2_1_outline.log flow/part/floorplan.tcl

$(PART)/2_2_macros.stamp: $(PART)/2_1_outline.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_SETTINGS)" $(PART)/2_1_outline.odb flow/part/macros.py

$(PART)/2_2_macros.odb: $(PART)/2_2_macros.stamp
	$(PART_TIME) $(OPENROAD_PYTHON) -log $(PART)/2_2_macros.log flow/part/macros.py

$(PART)/2_3_pins.stamp: $(PART)/2_2_macros.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_SETTINGS)" $(PART)/2_2_macros.odb flow/part/pins.py \
	  flow/common/floorplan.toml

$(PART)/2_3_pins.odb: $(PART)/2_3_pins.stamp
	$(PART_TIME) $(OPENROAD_PYTHON) -log $(PART)/2_3_pins.log flow/part/pins.py

$(PART)/2_4_scan.stamp: $(PART)/2_3_pins.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(PART)/2_3_pins.odb flow/part/scan_swap.py

$(PART)/2_4_scan.odb: $(PART)/2_4_scan.stamp
	$(PART_TIME) $(OPENROAD_PYTHON) -log $(PART)/2_4_scan.log flow/part/scan_swap.py

$(PART)/2_floorplan.stamp: $(PART)/2_4_scan.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(PART)/2_4_scan.odb flow/part/pdn.tcl $(PART_COMMON)

$(PART)/2_floorplan.odb: $(PART)/2_floorplan.stamp
	$(PART_TIME) $(OPENROAD) -log $(PART)/2_5_pdn.log flow/part/pdn.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(PART)/2_floorplan.rpt

# global placement and scan chains
$(PART)/3_1_gpl.stamp: $(PART)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_SETTINGS)" $(PART)/2_floorplan.odb flow/part/global_place.tcl \
	  flow/part/scan_stitch.py flow/part/check_gpl.tcl flow/common/check_macros.py $(PART_COMMON) $(PART_SDC)

$(PART)/3_1_gpl.odb: $(PART)/3_1_gpl.stamp | $(PART)/lib/.unzipped
	$(PART_TIME) $(OPENROAD) -log $(PART)/3_1_gpl.log flow/part/global_place.tcl
	$(PART_TIME) $(OPENROAD_PYTHON) -log $(PART)/3_1_stitch.log flow/part/scan_stitch.py
	$(PART_TIME) $(OPENROAD) -log $(PART)/3_1_check.log flow/part/check_gpl.tcl
	$(OPENROAD_PYTHON) flow/common/check_macros.py $(PART)/3_1_gpl_stitched.odb
	mv $(PART)/3_1_gpl_stitched.odb $@
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(PART)/3_1_gpl.rpt

# repair and detailed placement
$(PART)/3_place.stamp: $(PART)/3_1_gpl.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_SETTINGS)" $(PART)/3_1_gpl.odb flow/part/place.tcl \
	  $(PART_COMMON) $(PART_SDC)

$(PART)/3_place.odb: $(PART)/3_place.stamp | $(PART)/lib/.unzipped
	$(PART_TIME) $(OPENROAD) -log $(PART)/3_place.log flow/part/place.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(PART)/3_place.rpt

# clock tree, routing and final stages
PART_BACKEND := $(PART_COMMON) flow/common/corners.tcl flow/backend/level.tcl $(PART_SDC)

$(PART)/4_cts.stamp: $(PART)/3_place.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_BACKEND_SETTINGS)" $(PART)/3_place.odb flow/backend/cts.tcl \
	  $(PART_BACKEND)

$(PART)/4_cts.odb: $(PART)/4_cts.stamp | $(PART)/lib/.unzipped
	$(PART_TIME) $(OPENROAD) -log $(PART)/4_cts.log flow/backend/cts.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(PART)/4_cts.rpt

$(PART)/5_1_grt.stamp: $(PART)/4_cts.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_BACKEND_SETTINGS)" $(PART)/4_cts.odb flow/backend/global_route.tcl \
	  $(PART_BACKEND)

$(PART)/5_1_grt.odb: $(PART)/5_1_grt.stamp | $(PART)/lib/.unzipped
	$(PART_TIME) $(OPENROAD) -log $(PART)/5_1_grt.log flow/backend/global_route.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $@ > $(PART)/5_1_grt.rpt

$(PART)/5_2_route.stamp: $(PART)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "$(PART_BACKEND_SETTINGS)" $(PART)/5_1_grt.odb \
	  flow/backend/detail_route.tcl flow/common/asap7.tcl

$(PART)/5_2_route.odb: $(PART)/5_2_route.stamp
	$(PART_TIME) $(OPENROAD) -log $(PART)/5_2_route.log flow/backend/detail_route.tcl

# timing ECO on the routed database
# Not yet in the chain to the final stage: its first run on the partition
# left over 600,000 router markers (run record "Partition to GDS").
$(PART)/5_3_eco.stamp: $(PART)/5_2_route.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "eco hold $(PART_ECO_HOLD_MARGIN) $(PART_BACKEND_SETTINGS)" $(PART)/5_2_route.odb \
	  flow/backend/eco.tcl $(PART_BACKEND)

$(PART)/5_3_eco.odb: $(PART)/5_3_eco.stamp | $(PART)/lib/.unzipped
	$(PART_TIME) $(OPENROAD) -log $(PART)/5_3_eco.log flow/backend/eco.tcl

# slew and setup repair by threshold-voltage swap on the routed database
$(PART)/5_3_slew.stamp: $(PART)/5_2_route.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) --text "slew $(PART_SLEW_TARGET) setup $(PART_SETUP_TARGET)" $(PART)/5_2_route.odb \
	  flow/backend/slew_swap.tcl flow/backend/setup_swap.tcl flow/backend/slew_apply.tcl $(PART_BACKEND)

$(PART)/5_3_slew.odb: $(PART)/5_3_slew.stamp | $(PART)/lib/.unzipped
	$(PART_TIME) $(OPENROAD) -log $(PART)/5_3_slew.log flow/backend/slew_swap.tcl
	$(PART_TIME) $(OPENROAD) -log $(PART)/5_3_setup.log flow/backend/setup_swap.tcl
	$(PART_TIME) $(OPENROAD) -log $(PART)/5_3_slew_apply.log flow/backend/slew_apply.tcl

# final database, netlist, extraction and GDS
$(PART)/6_final.stamp: $(PART)/5_3_slew.odb FORCE
	@$(STAMP) $@ $(OPENROAD_VERSION) $(PART)/5_3_slew.odb flow/backend/final.tcl flow/common/stream_gds.sh \
	  $(PART_BACKEND)

$(PART)/6_final.gds: $(PART)/6_final.stamp | $(PART)/lib/.unzipped
	$(PART_TIME) $(OPENROAD) -log $(PART)/6_final.log flow/backend/final.tcl
	$(OPENROAD_PYTHON) flow/common/db_report.py $(PART)/6_final.odb > $(PART)/6_final.rpt
	$(PART_TIME) flow/common/stream_gds.sh bm25_part $(PART)/6_final.def $@.tmp.gds $(PART)/stream \
	  > $(PART)/6_stream.log 2>&1
	! grep -q ERROR $(PART)/6_stream.log
	mv $@.tmp.gds $@

$(PART)/6_final.odb: $(PART)/6_final.gds ;
