# Partition flow from synthesis through placement

PART         := sienna_part
PART_BUILD   := build/$(PART)
PART_RTL     ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/part/*.sv))

SHELL := /bin/bash

# Run on eight pinned cores
# The thread count is fixed here, not on make's command line, so that a
# stage gives the same database from the same inputs.
PART_CPUS    ?= 0-7
override PART_THREADS := 8

PART_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
PART_PLATFORM  := $(PART_FLOW_HOME)/platforms/asap7
PART_LIB_DIR   := $(PART_PLATFORM)/lib/NLDM
PART_LEF_DIR   := $(PART_PLATFORM)/lef

# Libraries
# The first threshold voltage gives the flops, ties and clock cells.
PART_VT       ?= L R SL
PART_PRIMARY  := $(firstword $(PART_VT))
vt_libs = $(foreach vt,$(PART_VT),\
  $(PART_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(PART_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PART_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PART_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PART_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
PART_SLOW_LIBS  := $(call vt_libs,SS)
PART_FAST_LIBS  := $(call vt_libs,FF)
PART_MACRO_LIBS := $(PART_LIB_DIR)/fakeram7_64x256.lib $(PART_LIB_DIR)/fakeregfile_128x64.lib
PART_LEFS := $(PART_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(PART_VT),$(PART_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PART_LEF_DIR)/fakeram7_64x256.lef $(PART_LEF_DIR)/fakeregfile_128x64.lef

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin. The platform's own list bars the
# smallest drive strengths, scan flops and clock gates from mapping.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Floorplan
# The core was sized from synthesis for 56% at the final database. Placement
# has come out at 1.11 times the synthesized cell area (scan flops, port and
# repair buffers), and the clock tree, hold buffers and repair after routing
# are allowed 10% more. The outline is held at what that sizing gave
# (part-route-10), so that the top's floorplan and the views do not move from
# run to run, with four rows (1.08 um) more in height since the mends of
# part-route-12: its die of 123.12 x 160.38 um (19,746 um2) stays inside the
# goal of 19,751 um2, the outline at 56%. Left empty, the width and height are
# sized again.
PART_UTILIZATION := 56
PART_PLACE_GROWTH := 1.11
PART_FINAL_GROWTH := 1.10
PART_ASPECT      := 1.3
PART_CORE_WIDTH  := 120.96
PART_CORE_HEIGHT := 158.22
PART_CORE_MARGIN := 1.08
PART_MACRO_HALO_X := 3.24
PART_MACRO_HALO_Y := 1.08

# Test inputs that the functional constraints hold constant and the flow
# frees after its constraint check: repair leaves a constant net unbuffered,
# and buffer_ports skips a port under case analysis. Sign-off times them in
# both modes and wants a buffer at each port.
PART_FREE_PORTS := scan_en scan_mode scan_clk scan_in*

# Routing
PART_MIN_LAYER  := M2
PART_MAX_LAYER  := M6
PART_CLOCK_MIN_LAYER := M4

# Placement
# At 0.62 the cells spread over the whole core, and the timing-driven pass kept
# about 4,500 buffers on the long nets. At 0.70 the same netlist placed with
# 119 um2 less cell area and -94 ps of setup against -293 ps, on the core of
# part-route-12.
PART_PLACE_DENSITY := 0.70

# Clock tree and timing repair
# Hold is repaired with 10 ps to spare for the difference between the
# estimate and the extracted wires, and for hold inside the partition
# reading a few ps worse when timed flat at the top.
PART_CLOCK_VT      := $(PART_PRIMARY)
PART_HOLD_MARGIN_PS := 10
# Hold repair may use the kit's HB delay cells, which the platform's list bars.
PART_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
PART_ECO_HOLD_MARGIN_PS := 5
# Shift-mode hold on the global routes: the margin, and what more the paths
# ask for whose two ends the estimate places apart (flow/scripts/groute_shift.tcl).
# The clock's own hold uncertainty in the shift constraints is added back,
# since a pin's uncertainty takes the place of its clock's. Between the
# routed estimate and the extracted wires the write pointer's synchronizers
# lost 21 ps in part-route-7 and 45.5 ps in part-route-8, where the scan
# clock's wire to the ch_clk mux routed 24 ps faster, so endpoints across
# the trees get 50 ps.
PART_SHIFT_ROUTE = SHIFT_ROUTE_HOLD_MARGIN_PS=10 SHIFT_ROUTE_CROSS_EXTRA_PS=50 SHIFT_ROUTE_PORT_EXTRA_PS=12 \
  SHIFT_ROUTE_SCAN_IN_EXTRA_PS=35 \
  SHIFT_HOLD_UNCERTAINTY_PS=$(shell awk '/set_clock_uncertainty -hold/ {print $$3}' flow/sdc/$(PART)_shift.sdc)
# The ECO first swaps threshold voltages on failing paths, in up to this many rounds.
PART_ECO_VT_ROUNDS := 4
# The ECO's reroute also takes the nets of every cell within this reach of a changed one.
PART_ECO_NEIGHBOUR_UM := 2.0
PART_LAYER_ADJUSTMENT := 0.25
# Global route repairs setup to this margin and slew and load to this percentage
# below their limits, for the wires that detailed routing lengthens.
PART_ROUTE_SETUP_MARGIN_PS := 40
PART_ROUTE_SLEW_MARGIN := 20
# Detailed routing runs the router's own number of passes; it stops early
# when no marker is left.
PART_DROUTE_END_ITER := 64
# The ECO's reroute of the nets that it touched runs as many passes.
PART_ECO_DROUTE_END_ITER := 64
# The ECO repairs only when this is 1. Its reroute of 18 nets ran the router's
# full passes over the whole partition (about 16 minutes each, with 615
# markers from new pin access at 60% of the first), so this pass leaves the
# extracted slack to the report.
PART_ECO_REPAIR := 0

# Filler and GDS
PART_FILL_CELLS := $(foreach vt,$(PART_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
PART_GDS_FILES  := $(foreach vt,$(PART_VT),$(PART_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Scan chains, one for each scan_in and scan_out bit
PART_SCAN_PORTS := 0 1 2 3

PART_ENV = \
  DESIGN=$(PART) \
  STAGE_DIR=$(PART_BUILD) \
  REPORT_DIR=$(PART_BUILD)/reports \
  FLOW_HOME=$(PART_FLOW_HOME) \
  RTL_FILES="$(PART_RTL)" \
  SLOW_LIBS="$(PART_SLOW_LIBS)" \
  MACRO_LIBS="$(PART_MACRO_LIBS)" \
  LEF_FILES="$(PART_LEFS)" \
  DONT_USE_CELLS="$(PART_DONT_USE)" \
  ABC_DRIVER=BUFx2_ASAP7_75t_$(PART_PRIMARY) \
  ABC_LOAD_FF=3.898 \
  TIEHI_CELL="TIEHIx1_ASAP7_75t_$(PART_PRIMARY) H" \
  TIELO_CELL="TIELOx1_ASAP7_75t_$(PART_PRIMARY) L" \
  LOCKUP_CELL=DLLx1_ASAP7_75t_$(PART_PRIMARY) \
  MIN_BUFFER="BUFx2_ASAP7_75t_$(PART_PRIMARY) A Y" \
  TAP_CELL=TAPCELL_ASAP7_75t_$(PART_PRIMARY) \
  UTILIZATION=$(PART_UTILIZATION) \
  PLACE_GROWTH=$(PART_PLACE_GROWTH) \
  FINAL_GROWTH=$(PART_FINAL_GROWTH) \
  ASPECT=$(PART_ASPECT) \
  CORE_WIDTH="$(PART_CORE_WIDTH)" \
  CORE_HEIGHT="$(PART_CORE_HEIGHT)" \
  CORE_MARGIN=$(PART_CORE_MARGIN) \
  MACRO_HALO_X=$(PART_MACRO_HALO_X) \
  MACRO_HALO_Y=$(PART_MACRO_HALO_Y) \
  MIN_LAYER=$(PART_MIN_LAYER) \
  MAX_LAYER=$(PART_MAX_LAYER) \
  CLOCK_MIN_LAYER=$(PART_CLOCK_MIN_LAYER) \
  PLACE_DENSITY=$(PART_PLACE_DENSITY) \
  FREE_PORTS="$(PART_FREE_PORTS)" \
  PLATFORM_DIR=$(PART_PLATFORM) \
  SDC_FILE=flow/sdc/$(PART)_func.sdc

# Settings of the stages from the clock tree on
PART_LATE_ENV = \
  FAST_LIBS="$(PART_FAST_LIBS)" \
  CLOCK_VT=$(PART_CLOCK_VT) \
  HOLD_MARGIN_PS=$(PART_HOLD_MARGIN_PS) \
  ECO_HOLD_MARGIN_PS=$(PART_ECO_HOLD_MARGIN_PS) \
  LAYER_ADJUSTMENT=$(PART_LAYER_ADJUSTMENT) \
  ROUTE_SETUP_MARGIN_PS=$(PART_ROUTE_SETUP_MARGIN_PS) \
  ROUTE_SLEW_MARGIN=$(PART_ROUTE_SLEW_MARGIN) \
  SKEW_SCHEDULE=flow/scripts/skew_schedule.tcl \
  CLOCK_PORTS="ch_clk mrg_clk" \
  CLOCK_ROOT_BUFFER=BUFx12f_ASAP7_75t_$(PART_CLOCK_VT) \
  CLOCK_GATE_LIMIT=64 \
  HOLD_CELLS="$(PART_HOLD_CELLS)" \
  FILL_CELLS="$(PART_FILL_CELLS)"

PART_YOSYS    = env $(PART_ENV) taskset -c $(PART_CPUS) yosys -q -c
PART_OPENROAD = env $(PART_ENV) taskset -c $(PART_CPUS) openroad -threads $(PART_THREADS) -no_init -no_splash -exit
PART_LATE     = env $(PART_ENV) $(PART_LATE_ENV) taskset -c $(PART_CPUS) openroad -threads $(PART_THREADS) -no_init -no_splash -exit
# The shift stage's own constraints and libraries, with no test input freed
# The clock gate's clock arc carries a condition on its enables, under which
# OpenSTA passes no rising edge while scan_en holds SE at 1. The stage reads
# SEQ libraries without that condition, so that gated registers are timed.
PART_SHIFT_LIB_DIR := $(PART_BUILD)/liberty
part_shift_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(PART_SHIFT_LIB_DIR)/$(notdir $(lib)),$(lib)))
PART_SHIFT_SEQ_LIBS := $(filter $(PART_SHIFT_LIB_DIR)/%,$(call part_shift_libs,$(PART_SLOW_LIBS) $(PART_FAST_LIBS)))
# Its constraint check leaves out input delays, which the deselected ch_clk and
# mrg_clk ports carry none of.
PART_LATE_SHIFT = env $(PART_ENV) $(PART_LATE_ENV) INPUT=6_cts OUTPUT=6_2_shift \
  SDC_FILE=flow/sdc/$(PART)_shift.sdc FREE_PORTS= \
  SETUP_CHECKS="-unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks" \
  SLOW_LIBS="$(call part_shift_libs,$(PART_SLOW_LIBS))" FAST_LIBS="$(call part_shift_libs,$(PART_FAST_LIBS))" \
  taskset -c $(PART_CPUS) openroad -threads $(PART_THREADS) -no_init -no_splash -exit
PART_ODB_PY   = env $(PART_ENV) taskset -c $(PART_CPUS) openroad -threads $(PART_THREADS) -no_splash -exit -python

# Run a stage with its log and its run time
# A failing command fails the stage and removes its database.
define part_run
	@mkdir -p $(PART_BUILD)/logs $(PART_BUILD)/reports
	@echo "== $(PART) $(1)"
	@start=$$(date +%s); \
	  ( set -o pipefail; { $(2); } 2>&1 | tee $(PART_BUILD)/logs/$(1).log ) || { rm -f $@; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(PART_BUILD)/logs/$(1).time
endef

# Refresh a stage's input hash only when the content changes
# Make then reruns a stage exactly when its inputs differ, whatever their dates.
define part_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PART_SHARED := flow/scripts/load.tcl flow/scripts/mirror.tcl flow/scripts/timing.tcl flow/sdc/$(PART)_func.sdc

.PHONY: part-force synth floorplan pdn scan place cts shift-hold groute route eco swap eco-route shift-eco final ci-flow part-clean

$(PART_BUILD)/1_synth.hash: part-force
	$(call part_hash,$(PART_RTL) flow/scripts/synth.tcl $(PART_SLOW_LIBS) $(PART_MACRO_LIBS),$(PART_ENV))

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/1_synth.hash
	$(call part_run,1_synth,$(PART_YOSYS) flow/scripts/synth.tcl)

$(PART_BUILD)/2_floorplan.hash: $(PART_BUILD)/1_synth.v part-force
	$(call part_hash,$< $(PART_BUILD)/1_synth.sync $(PART_SHARED) flow/scripts/floorplan.tcl flow/scripts/floorplan.py flow/scripts/tapcell.tcl,$(PART_ENV))

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/2_floorplan.hash
	$(call part_run,2_floorplan,$(PART_OPENROAD) flow/scripts/floorplan.tcl && $(PART_ODB_PY) flow/scripts/floorplan.py && $(PART_OPENROAD) flow/scripts/tapcell.tcl)

$(PART_BUILD)/3_pdn.hash: $(PART_BUILD)/2_floorplan.odb part-force
	$(call part_hash,$< $(PART_SHARED) flow/scripts/pdn.tcl,$(PART_ENV))

$(PART_BUILD)/3_pdn.odb: $(PART_BUILD)/3_pdn.hash
	$(call part_run,3_pdn,$(PART_OPENROAD) flow/scripts/pdn.tcl)

$(PART_BUILD)/4_scan.hash: $(PART_BUILD)/3_pdn.odb part-force
	$(call part_hash,$< $(PART_BUILD)/1_synth.sync $(PART_SHARED) flow/scripts/scan.py,$(PART_ENV))

$(PART_BUILD)/4_scan.odb: $(PART_BUILD)/4_scan.hash
	$(call part_run,4_scan,$(PART_ODB_PY) flow/scripts/scan.py)

$(PART_BUILD)/5_1_global.hash: $(PART_BUILD)/4_scan.odb part-force
	$(call part_hash,$< $(PART_SHARED) flow/scripts/global_place.tcl,$(PART_ENV))

$(PART_BUILD)/5_1_global.odb: $(PART_BUILD)/5_1_global.hash
	$(call part_run,5_1_global,$(PART_OPENROAD) flow/scripts/global_place.tcl)

# Stitch the scan chains by location once the flops have their places
$(PART_BUILD)/5_2_chains.hash: $(PART_BUILD)/5_1_global.odb part-force
	$(call part_hash,$< $(PART_BUILD)/1_synth.sync $(PART_SHARED) flow/scripts/scan_stitch.py,$(PART_ENV) $(PART_SCAN_PORTS))

$(PART_BUILD)/5_2_chains.odb: $(PART_BUILD)/5_2_chains.hash
	$(call part_run,5_2_chains,env INPUT=5_1_global OUTPUT=5_2_chains SCAN_PORTS="$(PART_SCAN_PORTS)" $(PART_ODB_PY) flow/scripts/scan_stitch.py)

$(PART_BUILD)/5_place.hash: $(PART_BUILD)/5_2_chains.odb part-force
	$(call part_hash,$< $(PART_SHARED) flow/scripts/place.tcl,$(PART_ENV))

$(PART_BUILD)/5_place.odb: $(PART_BUILD)/5_place.hash
	$(call part_run,5_place,$(PART_OPENROAD) flow/scripts/place.tcl)

PART_LATE_SHARED := $(PART_SHARED) flow/scripts/load_corners.tcl $(PART_FAST_LIBS)

$(PART_BUILD)/6_cts.hash: $(PART_BUILD)/5_place.odb part-force
	$(call part_hash,$< $(PART_LATE_SHARED) flow/scripts/cts.tcl flow/scripts/clock_root.tcl flow/scripts/clock_gates.tcl flow/scripts/clock_balance.tcl flow/scripts/schedule.tcl flow/scripts/skew_schedule.tcl flow/scripts/scan_reorder.tcl,$(PART_ENV) $(PART_LATE_ENV) $(PART_SCAN_PORTS))

$(PART_BUILD)/6_cts.odb: $(PART_BUILD)/6_cts.hash
	$(call part_run,6_cts,env INPUT=5_place OUTPUT=6_cts SCAN_ORDER_PORTS="$(PART_SCAN_PORTS)" $(PART_LATE) flow/scripts/cts.tcl)

# Repair hold in the shift mode on its own constraints
$(PART_SHIFT_SEQ_LIBS): $(PART_SHIFT_LIB_DIR)/%.lib: $(PART_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.partial
	@if cmp -s $< $@.partial; then echo "no clock gate condition found in $<"; rm $@.partial; exit 1; fi
	mv $@.partial $@

$(PART_BUILD)/6_2_shift.hash: $(PART_BUILD)/6_cts.odb $(PART_SHIFT_SEQ_LIBS) part-force
	$(call part_hash,$< $(PART_SHIFT_SEQ_LIBS) $(PART_LATE_SHARED) flow/sdc/$(PART)_shift.sdc flow/scripts/shift_hold.tcl flow/scripts/scan_clock.tcl,$(PART_ENV) $(PART_LATE_ENV))

$(PART_BUILD)/6_2_shift.odb: $(PART_BUILD)/6_2_shift.hash
	$(call part_run,6_2_shift,$(PART_LATE_SHIFT) flow/scripts/shift_hold.tcl)

$(PART_BUILD)/7_1_groute.hash: $(PART_BUILD)/6_2_shift.odb part-force
	$(call part_hash,$< $(PART_LATE_SHARED) flow/scripts/groute.tcl,$(PART_ENV) $(PART_LATE_ENV))

$(PART_BUILD)/7_1_groute.odb: $(PART_BUILD)/7_1_groute.hash
	$(call part_run,7_1_groute,env INPUT=6_2_shift OUTPUT=7_1_groute $(PART_LATE) flow/scripts/groute.tcl)

# Repair shift-mode hold on the global routes, on the shift stage's constraints
# and libraries
$(PART_BUILD)/7_1_groute_shift.hash: $(PART_BUILD)/7_1_groute.odb $(PART_SHIFT_SEQ_LIBS) part-force
	$(call part_hash,$< $(PART_SHIFT_SEQ_LIBS) $(PART_LATE_SHARED) flow/sdc/$(PART)_shift.sdc flow/scripts/groute_shift.tcl flow/scripts/scan_clock.tcl,$(PART_ENV) $(PART_LATE_ENV) $(PART_SHIFT_ROUTE))

$(PART_BUILD)/7_1_groute_shift.odb: $(PART_BUILD)/7_1_groute_shift.hash
	$(call part_run,7_1_groute_shift,env $(PART_SHIFT_ROUTE) \
	  $(subst INPUT=6_cts OUTPUT=6_2_shift,INPUT=7_1_groute OUTPUT=7_1_groute_shift,$(PART_LATE_SHIFT)) flow/scripts/groute_shift.tcl)

$(PART_BUILD)/7_2_droute.hash: $(PART_BUILD)/7_1_groute_shift.odb part-force
	$(call part_hash,$< $(PART_LATE_SHARED) flow/scripts/droute.tcl,$(PART_ENV) $(PART_LATE_ENV) $(PART_DROUTE_END_ITER))

$(PART_BUILD)/7_2_droute.odb: $(PART_BUILD)/7_2_droute.hash
	$(call part_run,7_2_droute,env INPUT=7_1_groute_shift OUTPUT=7_2_droute DROUTE_END_ITER=$(PART_DROUTE_END_ITER) $(PART_LATE) flow/scripts/droute.tcl)

# Extract the routed wires in a session of their own
$(PART_BUILD)/8_1_extract.hash: $(PART_BUILD)/7_2_droute.odb part-force
	$(call part_hash,$< $(PART_LATE_SHARED) flow/scripts/extract.tcl,$(PART_ENV) $(PART_LATE_ENV))

$(PART_BUILD)/7_2_droute.spef: $(PART_BUILD)/8_1_extract.hash
	$(call part_run,8_1_extract,env INPUT=7_2_droute $(PART_LATE) flow/scripts/extract.tcl)

$(PART_BUILD)/8_eco.hash: $(PART_BUILD)/7_2_droute.odb $(PART_BUILD)/7_2_droute.spef part-force
	$(call part_hash,$< $(PART_BUILD)/7_2_droute.spef $(PART_LATE_SHARED) flow/scripts/eco.tcl flow/scripts/vt_swap.tcl,$(PART_ENV) $(PART_LATE_ENV) $(PART_ECO_DROUTE_END_ITER) $(PART_ECO_REPAIR) $(PART_ECO_VT_ROUNDS))

$(PART_BUILD)/8_eco.odb: $(PART_BUILD)/8_eco.hash
	$(call part_run,8_eco,env INPUT=7_2_droute OUTPUT=8_eco ECO_DROUTE_END_ITER=$(PART_ECO_DROUTE_END_ITER) ECO_REPAIR=$(PART_ECO_REPAIR) ECO_VT_ROUNDS=$(PART_ECO_VT_ROUNDS) ECO_NEIGHBOUR_UM=$(PART_ECO_NEIGHBOUR_UM) ECO_KEEP_SCAN_NETS=0 $(PART_LATE) flow/scripts/eco.tcl)

# Repair hold in the shift mode on the routed wires
# The shift stage and the pass at global route repair on estimates, and the
# routed wires can still take a few ps more: in part-route-9 three inputs on
# scan_clk missed by up to 15.0 ps at SS. This ECO reads the shift constraints
# on the extracted wires, repairs hold where it misses the ECO margin and
# reroutes what it touched. Its reroute stops with DRT-1231 on pins of nets
# that it did not touch, so each such stop starts the session again with that
# pin's net rerouted as well. In part-route-9 the fourth attempt routed but
# did not converge (about 700 markers after six passes), so the final stage
# does not read it yet: run it with 'make shift-eco'.
PART_ECO_ATTEMPTS := 4
# It reroutes only the nets of the cells that it changed: with the nets of
# every cell within 2 um as well (118 nets, some of them scan-enable nets
# across the partition), the router ripped up kept nets 90 um away.
PART_SHIFT_ECO_NEIGHBOUR_UM := 0

$(PART_BUILD)/8_2_shift_eco.hash: $(PART_BUILD)/8_eco.odb $(PART_SHIFT_SEQ_LIBS) part-force
	$(call part_hash,$< $(PART_BUILD)/8_eco.spef $(PART_SHIFT_SEQ_LIBS) $(PART_LATE_SHARED) flow/sdc/$(PART)_shift.sdc flow/scripts/eco.tcl flow/scripts/eco_retry.sh flow/scripts/vt_swap.tcl,$(PART_ENV) $(PART_LATE_ENV) $(PART_ECO_DROUTE_END_ITER) $(PART_SHIFT_ECO_NEIGHBOUR_UM) $(PART_ECO_ATTEMPTS))

$(PART_BUILD)/8_2_shift_eco.odb: $(PART_BUILD)/8_2_shift_eco.hash
	$(call part_run,8_2_shift_eco,bash flow/scripts/eco_retry.sh $(PART_ECO_ATTEMPTS) $(PART_BUILD)/logs/8_2_shift_eco \
	  env ECO_REPAIR=1 ECO_VT_ROUNDS=0 ECO_DROUTE_END_ITER=$(PART_ECO_DROUTE_END_ITER) ECO_NEIGHBOUR_UM=$(PART_SHIFT_ECO_NEIGHBOUR_UM) ECO_KEEP_SCAN_NETS=1 \
	  $(subst INPUT=6_cts OUTPUT=6_2_shift,INPUT=8_eco OUTPUT=8_2_shift_eco,$(PART_LATE_SHIFT)) flow/scripts/eco.tcl)

# Threshold-voltage swaps for hold and slew in each mode, on the ECO's wires
# Hold is kept 5 ps above zero at SS and FF, and slew 10 ps under the 320 ps
# limit. The routed database's extraction has read the same slack as
# sign-off's on this level (part-route-10 and release-4: setup +33.4 ps, hold
# +6.1 ps in both). Swaps keep every wire, so the extracted parasitics stay
# valid for the views.
PART_SWAP = ECO_VT_ROUNDS=4 ECO_HOLD_MARGIN_PS=5 ECO_SETUP_MARGIN_PS=20 ECO_SLEW_LIMIT_PS=310

$(PART_BUILD)/8_3_swap.hash: $(PART_BUILD)/8_eco.odb $(PART_SHIFT_SEQ_LIBS) part-force
	$(call part_hash,$< $(PART_BUILD)/8_eco.spef $(PART_SHIFT_SEQ_LIBS) $(PART_LATE_SHARED) flow/sdc/$(PART)_shift.sdc flow/scripts/swap_eco.tcl flow/scripts/vt_swap.tcl,$(PART_ENV) $(PART_LATE_ENV) $(PART_SWAP))

$(PART_BUILD)/8_3_swap.odb: $(PART_BUILD)/8_3_swap.hash
	$(call part_run,8_3_swap,env INPUT=8_eco OUTPUT=8_3_swap_func SPEF=8_eco ECO_MODE=func $(PART_SWAP) $(PART_LATE) flow/scripts/swap_eco.tcl && \
	  env SPEF=8_eco ECO_MODE=shift ECO_GUARD=8_3_swap_func $(PART_SWAP) $(subst INPUT=6_cts OUTPUT=6_2_shift,INPUT=8_3_swap_func OUTPUT=8_3_swap,$(PART_LATE_SHIFT)) flow/scripts/swap_eco.tcl && \
	  cp $(PART_BUILD)/8_eco.spef $(PART_BUILD)/8_3_swap.spef)

# Buffer what the swaps leave under the margins, and route the change, as at
# the top (flow/top.mk, TOP_ECO_ROUTE)
PART_ECO_ROUTE = ECO_ROUTE_HOLD_MARGIN_PS=2 ECO_ROUTE_SETUP_MARGIN_PS=20 ECO_ROUTE_HOLD_ROUNDS=4 \
  ECO_ROUTE_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_ROUTE_SLEW_LIMIT_PS=310 ECO_ROUTE_DROUTE_END_ITER=64 \
  ECO_ROUTE_PORT_BUFFER=BUFx2_ASAP7_75t_R

$(PART_BUILD)/8_4_eco_route.hash: $(PART_BUILD)/8_3_swap.odb $(PART_SHIFT_SEQ_LIBS) part-force
	$(call part_hash,$< $(PART_BUILD)/8_3_swap.spef $(PART_SHIFT_SEQ_LIBS) $(PART_LATE_SHARED) flow/sdc/$(PART)_shift.sdc flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl,$(PART_ENV) $(PART_LATE_ENV) $(PART_ECO_ROUTE))

$(PART_BUILD)/8_4_eco_route.odb: $(PART_BUILD)/8_4_eco_route.hash
	$(call part_run,8_4_eco_route,env INPUT=8_3_swap OUTPUT=8_4_eco_route_func SPEF=8_3_swap $(PART_ECO_ROUTE) $(PART_LATE) flow/scripts/eco_route.tcl && \
	  env SPEF=8_4_eco_route_func ECO_ROUTE_GUARD=8_4_eco_route_func $(PART_ECO_ROUTE) $(subst INPUT=6_cts OUTPUT=6_2_shift,INPUT=8_4_eco_route_func OUTPUT=8_4_eco_route,$(PART_LATE_SHIFT)) flow/scripts/eco_route.tcl)

$(PART_BUILD)/9_final.hash: $(PART_BUILD)/8_4_eco_route.odb part-force
	$(call part_hash,$< $(PART_LATE_SHARED) flow/scripts/final.tcl flow/scripts/gds.sh flow/scripts/gds_dates.py $(PART_GDS_FILES),$(PART_ENV) $(PART_LATE_ENV))

$(PART_BUILD)/9_final.odb: $(PART_BUILD)/9_final.hash
	$(call part_run,9_final,env INPUT=8_4_eco_route OUTPUT=9_final $(PART_LATE) flow/scripts/final.tcl && \
	  bash flow/scripts/gds.sh $(PART_BUILD)/9_final $(PART) "$(PART_LEFS)" "$(PART_GDS_FILES)")

cts: $(PART_BUILD)/6_cts.odb
shift-hold: $(PART_BUILD)/6_2_shift.odb
groute: $(PART_BUILD)/7_1_groute_shift.odb
route: $(PART_BUILD)/7_2_droute.odb
eco: $(PART_BUILD)/8_eco.odb
swap: $(PART_BUILD)/8_3_swap.odb
eco-route: $(PART_BUILD)/8_4_eco_route.odb
shift-eco: $(PART_BUILD)/8_2_shift_eco.odb
final: $(PART_BUILD)/9_final.odb

synth: $(PART_BUILD)/1_synth.v
floorplan: $(PART_BUILD)/2_floorplan.odb
pdn: $(PART_BUILD)/3_pdn.odb
scan: $(PART_BUILD)/4_scan.odb
place: $(PART_BUILD)/5_place.odb

# Run the flow through placement and hold it to the floorplan targets
ci-flow: $(PART_BUILD)/5_place.odb
	$(call part_run,check_floorplan,$(PART_ODB_PY) tests/check_floorplan.py $(PART_BUILD)/5_place.odb)

part-clean:
	rm -rf $(PART_BUILD)

# Open a shell command in the environment of the late stages, for reports by hand
part-shell:
	@env $(PART_ENV) $(PART_LATE_ENV) $(PART_SHELL_COMMAND)
