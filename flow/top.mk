# Top flow from synthesis through placement

TOP          := sienna_top
TOP_BLOCK    := sienna_part
TOP_BUILD    ?= build/$(TOP)
TOP_VIEWS    ?= build/part_views
TOP_RTL      ?= $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_BLOCK_RTL ?= $(sort $(wildcard rtl/part/*.sv))

SHELL := /bin/bash

# Run on seven pinned cores
# The thread count is fixed here, as in the partition's flow.
TOP_CPUS    ?= 8-14
override TOP_THREADS := 7

TOP_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
TOP_PLATFORM  := $(TOP_FLOW_HOME)/platforms/asap7
TOP_LIB_DIR   := $(TOP_PLATFORM)/lib/NLDM
TOP_LEF_DIR   := $(TOP_PLATFORM)/lef
TOP_PYTHON    ?= $(or $(PYTHON_EXE),python3)

# Libraries
# The first threshold voltage gives the flops, ties and clock cells. SL gives
# repair and the ECO's swaps a faster flavour on the merger's paths, which
# missed setup by 94.3 ps in top-route-3 with L and R alone.
TOP_VT      ?= L R SL
top_vt_libs = $(foreach vt,$(2),\
  $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
TOP_PRIMARY     := $(firstword $(TOP_VT))
TOP_SLOW_LIBS   := $(call top_vt_libs,SS,$(TOP_VT))
TOP_FAST_LIBS   := $(call top_vt_libs,FF,$(TOP_VT))
TOP_MACRO_LIBS  := $(TOP_LIB_DIR)/fakeregfile_128x64.lib
TOP_BLOCK_MACRO_LIBS := $(TOP_LIB_DIR)/fakeram7_64x256.lib
TOP_LEFS := $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(TOP_VT),$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_LEF_DIR)/fakeregfile_128x64.lef

# Partition views
# The partition's database gives the abstract and one timing model a corner.
# Its libraries are all three threshold voltages, whichever it uses.
TOP_BLOCK_DB      ?= build/$(TOP_BLOCK)/9_final.odb
TOP_BLOCK_GDS     ?= build/$(TOP_BLOCK)/9_final.gds
# The views are timed on the partition's extracted wires, which its ECO stage
# writes beside its database. Left empty, they are timed on placement
# estimates.
TOP_BLOCK_SPEF    ?= $(dir $(TOP_BLOCK_DB))8_4_eco_route.spef
TOP_BLOCK_SDC     ?= flow/sdc/$(TOP_BLOCK)_func.sdc
TOP_BLOCK_CLOCKS  ?= 1
TOP_BLOCK_CORNERS := slow typical fast
top_block_libs = $(call top_vt_libs,$(1),L R SL) $(TOP_BLOCK_MACRO_LIBS) $(TOP_MACRO_LIBS)
TOP_BLOCK_LIBS_slow    := $(call top_block_libs,SS)
TOP_BLOCK_LIBS_typical := $(call top_block_libs,TT)
TOP_BLOCK_LIBS_fast    := $(call top_block_libs,FF)
TOP_BLOCK_VIEWS := $(TOP_VIEWS)/$(TOP_BLOCK).lef \
  $(foreach corner,$(TOP_BLOCK_CORNERS),$(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).lib) \
  $(TOP_VIEWS)/$(TOP_BLOCK)_clock.tcl

# Synthesis
# DFFHQx4 and DFFLQx4 have no scan twin. The platform's own list bars the
# smallest drive strengths, scan flops and clock gates from mapping.
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TOP_PERIOD_PS := 1000

# Floorplan
# The band north of the partitions holds the top's own logic. At 50 um its
# 512-bit buses between the assembler, the output FIFO and the fabric port
# overflowed global routing.
TOP_BAND_HEIGHT   ?= 70.0
TOP_CHANNEL_MIN   ?= 3.0
# The partitions sit this far in from the south edge, over a strip of rows
# that holds the PHY port buffers.
TOP_PORT_DEPTH    ?= 2.16
TOP_CHANNEL_MAX   := 12.0
TOP_FIFO_CHANNEL  ?= 10.8
TOP_FIFO_PAIR_GAP ?= 10.8
TOP_STRAP_PITCH   := 5.4
TOP_FIFO_TOP_MARGIN ?= 4.32
TOP_LANDING_DEPTH ?= 0
TOP_PIN_LAYER     := M5
TOP_MACRO_HALO_X  := 3.24
TOP_MACRO_HALO_Y  := 2.0
TOP_PIN_PITCH     ?= 0.288

# Test inputs that the functional constraints hold constant and the flow
# frees after its constraint check: repair leaves a constant net unbuffered,
# and buffer_ports skips a port under case analysis. Sign-off times them in
# both modes and wants a buffer at each port.
TOP_FREE_PORTS := scan_en scan_mode scan_clk scan_in*

# Routing
TOP_MIN_LAYER       := M2
TOP_MAX_LAYER       := M7
TOP_CLOCK_MIN_LAYER := M4

# Placement
TOP_PLACE_DENSITY ?= 0.50

# Clock tree and timing repair
TOP_CLOCK_VT         := $(TOP_PRIMARY)
# Leaves of the top's trees are balanced into this window around the median
# register arrival, and a leaf whose registers see a slower clock edge than
# the slew limit at SS gets a stronger driver, or at the strongest is split.
# Sign-off holds clock pins to 60 ps at TT; the routed top read 134 ps there
# in top-route-3 and 72.9 ps in top-route-4, with this limit at 70 ps.
TOP_CLOCK_LEAF_WINDOW_PS ?= 20
TOP_CLOCK_LEAF_SLEW_PS   ?= 50
# Registers on one leaf at most (flow/top/clock_leaves.tcl). The leaves are
# routed on M2 and M3, where the estimate reads their far registers' slew low:
# the top's worst leaves had 19 registers and read 72.5 ps at SS extracted,
# 68.4 ps at TT, against 60 (top-route-10). The limit is derived in the
# specification's clock tree section.
TOP_CLOCK_LEAF_SINKS     ?= 12
# and spans at most this half-perimeter, in um: a leaf of 10 registers over
# 76 um read 74.2 ps at TT in top-route-11
TOP_CLOCK_LEAF_SPAN_UM   ?= 40
# Leaf buffers more than this far from their registers' centre, in um, are
# moved there before the leaf balance
TOP_CLOCK_LEAF_CENTRE_UM ?= 5
# Longest branch of the partition clock trunk between repeaters, in um
TOP_TRUNK_REPEAT_UM      ?= 60
# The register tree's placement estimate at the clock tree stage runs late
# against the extracted wires: the top's own mrg_clk registers were estimated
# at 412.4 ps (SS) and 268.1 ps (FF) and came to 391.4 and 252.3 ps routed
# (top-route-5). The trunk aims at the routed figure, and where it cannot come
# early enough the register tree is delayed at its root so that the top's
# registers lead the partitions' by this much (the plan's band is 0 to 20 ps).
TOP_CLOCK_TREE_EXCESS_PS ?= slow 21 fast 16
TOP_CLOCK_TREE_LEAD_PS   ?= 10
# A register or latch farther than this from its leaf driver gets a buffer of
# its own beside it (flow/top/clock_trunk.tcl, clock_far_sinks). The buffer
# was meant for the scan lockup latch 91 to 95 um from its leaf, whose clock
# slew missed 60 ps at TT without it (top-route-5). At 50 um it also took 12
# mrg_clk registers and gates 53 to 76 um out, which then arrived 15 to 49 ps
# after the next latest register on the extracted wires and made the top's
# own spread 101.4 ps at SS, where the rest spread 52.5 ps (top-route-7).
TOP_CLOCK_FAR_SINK_UM    ?= 85
# A scheduled pin further than this from its offset at SS once the tree is
# finished is hung again (flow/top/clock_trunk.tcl, clock_trunk_retap).
TOP_SCHEDULE_RETAP_PS    ?= 5
TOP_HOLD_MARGIN_PS   := 10
# Flat timing reads hold across the partition edge a few ps worse than the
# views do: -6.3 ps flat from the partitions' stream registers into the
# landing registers where the top read +0.3 ps (top-route-4).
TOP_ECO_HOLD_MARGIN_PS := 12
# Shift-mode hold on the global routes (see PART_SHIFT_ROUTE in flow/flow.mk)
# Endpoints across the trees, and data inputs captured on another tree than
# their budget's reference register, get 50 ps, as in the partition: with 20
# ps the output FIFO's write-pointer synchronizer missed by 15.1 ps at SS and
# cfg_valid by 11.9 ps at FF on the extracted wires (top-route-7).
# Port inputs get 20 ps: with 12, rec_ready read -1.6 ps at SS in sign-off's
# shift mode (release-4), whose inputs count from a register 5.8 ps earlier
# than this stage's, since it frees scan_en.
TOP_SHIFT_ROUTE = SHIFT_ROUTE_HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) SHIFT_ROUTE_CROSS_EXTRA_PS=50 SHIFT_ROUTE_PORT_EXTRA_PS=20 \
  SHIFT_ROUTE_SCAN_IN_EXTRA_PS=35 SHIFT_ROUTE_REREAD=1 \
  SHIFT_HOLD_UNCERTAINTY_PS=$(shell awk '/set_clock_uncertainty -hold/ {print $$3}' flow/sdc/$(TOP)_shift.sdc)
# The ECO first swaps threshold voltages on failing paths, in up to this many rounds.
TOP_ECO_VT_ROUNDS := 4
# The ECO's reroute also takes the nets of every cell within this reach of a changed one.
TOP_ECO_NEIGHBOUR_UM := 2.0
TOP_LAYER_ADJUSTMENT := 0.25
# Global route repairs setup to this margin and slew and load to this percentage
# below their limits, for the wires that detailed routing lengthens. At 20%
# the landing registers' scan-enable net, 52 pins on 39 um behind a BUFx16f,
# read 323 ps at FF on the extracted wires against the 320 ps limit, with
# 107 ps of it in the wire, which no swap of its driver can mend (release-4).
TOP_ROUTE_SETUP_MARGIN_PS := 40
TOP_ROUTE_SLEW_MARGIN := 30
# Longest wire that global route's repair leaves unbuffered, in um
# At 120 um, three pins still read 0.323 to 0.340 ns at SS on the extracted
# wires (limit 0.32), each behind a weak driver (a SDFHx1 flop, an OR3x1) on
# 87 to 90 um of wire (top-route-5).
TOP_ROUTE_MAX_WIRE_UM := 80
# Route the whole top again after the global-route repair, which runs outside
# an incremental session: inside one, its first move failed with GRT-0229.
TOP_REPAIR_REROUTE := full
# Detailed routing runs the router's own number of passes; it stops early
# when no marker is left.
TOP_DROUTE_END_ITER := 64
# The ECO's reroute of the nets that it touched runs as many passes.
TOP_ECO_DROUTE_END_ITER := 64
# The ECO repairs only when this is 1. Its reroute runs the router's full
# passes over the whole level (16 minutes a pass on the partition), so this
# pass leaves the extracted slack to the report.
TOP_ECO_REPAIR := 0

# Filler and GDS
TOP_FILL_CELLS := $(foreach vt,$(TOP_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
TOP_GDS_FILES  := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_BLOCK_GDS)

# Scan chains of the top's own flops; the partitions use bits 0 to 15
TOP_SCAN_PORTS := 16 17 18 19

TOP_ENV = \
  DESIGN=$(TOP) \
  BLOCK=$(TOP_BLOCK) \
  STAGE_DIR=$(TOP_BUILD) \
  REPORT_DIR=$(TOP_BUILD)/reports \
  VIEW_DIR=$(TOP_VIEWS) \
  FLOW_HOME=$(TOP_FLOW_HOME) \
  PLATFORM_DIR=$(TOP_PLATFORM) \
  RTL_FILES="$(TOP_RTL)" \
  BLOCK_RTL_FILES="$(TOP_BLOCK_RTL)" \
  SLOW_LIBS="$(TOP_SLOW_LIBS)" \
  FAST_LIBS="$(TOP_FAST_LIBS)" \
  MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  BLOCK_MACRO_LIBS="$(TOP_BLOCK_MACRO_LIBS)" \
  LEF_FILES="$(TOP_LEFS)" \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  CLOCK_PERIOD_PS=$(TOP_PERIOD_PS) \
  ABC_DRIVER=BUFx2_ASAP7_75t_$(TOP_PRIMARY) \
  ABC_LOAD_FF=3.898 \
  TIEHI_CELL="TIEHIx1_ASAP7_75t_$(TOP_PRIMARY) H" \
  TIELO_CELL="TIELOx1_ASAP7_75t_$(TOP_PRIMARY) L" \
  LOCKUP_CELL=DLLx1_ASAP7_75t_$(TOP_PRIMARY) \
  MIN_BUFFER="BUFx2_ASAP7_75t_$(TOP_PRIMARY) A Y" \
  TAP_CELL=TAPCELL_ASAP7_75t_$(TOP_PRIMARY) \
  BAND_HEIGHT=$(TOP_BAND_HEIGHT) \
  CHANNEL_MIN=$(TOP_CHANNEL_MIN) \
  PORT_DEPTH=$(TOP_PORT_DEPTH) \
  CHANNEL_MAX=$(TOP_CHANNEL_MAX) \
  FIFO_CHANNEL=$(TOP_FIFO_CHANNEL) \
  FIFO_PAIR_GAP=$(TOP_FIFO_PAIR_GAP) \
  STRAP_PITCH=$(TOP_STRAP_PITCH) \
  FIFO_TOP_MARGIN=$(TOP_FIFO_TOP_MARGIN) \
  LANDING_DEPTH=$(TOP_LANDING_DEPTH) \
  MACRO_HALO_X=$(TOP_MACRO_HALO_X) \
  MACRO_HALO_Y=$(TOP_MACRO_HALO_Y) \
  NORTH_PIN_LAYER=$(TOP_PIN_LAYER) \
  NORTH_PIN_PITCH=$(TOP_PIN_PITCH) \
  MIN_LAYER=$(TOP_MIN_LAYER) \
  MAX_LAYER=$(TOP_MAX_LAYER) \
  CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) \
  PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  SDC_FILE=flow/sdc/$(TOP)_func.sdc

# Settings of the stages from the clock tree on
TOP_LATE_ENV = \
  FAST_LIBS="$(TOP_FAST_LIBS)" \
  BLOCK_SLOW_LIB=$(TOP_VIEWS)/$(TOP_BLOCK)_slow.lib \
  BLOCK_FAST_LIB=$(TOP_VIEWS)/$(TOP_BLOCK)_fast.lib \
  CLOCK_VT=$(TOP_CLOCK_VT) \
  HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) \
  ECO_HOLD_MARGIN_PS=$(TOP_ECO_HOLD_MARGIN_PS) \
  LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) \
  ROUTE_SETUP_MARGIN_PS=$(TOP_ROUTE_SETUP_MARGIN_PS) \
  ROUTE_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) \
  ROUTE_MAX_WIRE_UM=$(TOP_ROUTE_MAX_WIRE_UM) \
  REPAIR_REROUTE=$(TOP_REPAIR_REROUTE) \
  SKEW_SCHEDULE=flow/top/skew_schedule.tcl \
  CLOCK_TRUNK=flow/top/clock_trunk.tcl \
  CLOCK_LEAF_WINDOW_PS=$(TOP_CLOCK_LEAF_WINDOW_PS) \
  CLOCK_LEAF_SLEW_PS=$(TOP_CLOCK_LEAF_SLEW_PS) \
  CLOCK_LEAF_SINKS=$(TOP_CLOCK_LEAF_SINKS) \
  CLOCK_LEAF_SPAN_UM=$(TOP_CLOCK_LEAF_SPAN_UM) \
  CLOCK_LEAF_CENTRE_UM=$(TOP_CLOCK_LEAF_CENTRE_UM) \
  TRUNK_REPEAT_UM=$(TOP_TRUNK_REPEAT_UM) \
  CLOCK_TREE_EXCESS_PS="$(TOP_CLOCK_TREE_EXCESS_PS)" \
  CLOCK_TREE_LEAD_PS=$(TOP_CLOCK_TREE_LEAD_PS) \
  CLOCK_FAR_SINK_UM=$(TOP_CLOCK_FAR_SINK_UM) \
  SCHEDULE_RETAP_PS=$(TOP_SCHEDULE_RETAP_PS) \
  CLOCK_PORTS="mrg_clk host_clk" \
  CLOCK_ROOT_BUFFER=BUFx12f_ASAP7_75t_$(TOP_CLOCK_VT) \
  CLOCK_GATE_LIMIT=64 \
  FREE_PORTS="$(TOP_FREE_PORTS)" \
  FILL_CELLS="$(TOP_FILL_CELLS)"

TOP_YOSYS    = env $(TOP_ENV) taskset -c $(TOP_CPUS) yosys -q -c
TOP_OPENROAD = env $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_LATE     = env $(TOP_ENV) $(TOP_LATE_ENV) taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
# The shift stage's own constraints
# Nearly every register of the top sits behind a clock gate, and OpenSTA
# passes no clock through a gate whose SE is held at 1, so with scan_en under
# case analysis the stage would see about 8,100 unconstrained endpoints and
# repair none of them. It therefore frees scan_en after the constraint check,
# which also times the data inputs on scan_clk, and keeps only the checks
# that the partitions' views can meet: their ch_clk pins are parked in this
# mode and their views carry no scan_clk arcs.
TOP_LATE_SHIFT = env $(TOP_ENV) $(TOP_LATE_ENV) INPUT=5_1_scan_root OUTPUT=5_2_shift \
  SDC_FILE=flow/sdc/$(TOP)_shift.sdc FREE_PORTS=scan_en SCAN_CLOCK_BUILT=1 \
  SETUP_CHECKS="-loops -generated_clocks -multiple_clock" \
  taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_ODB_PY   = env $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_splash -exit -python

# Run a stage with its log and its run time
# A failing command fails the stage and removes its output.
define top_run
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "== $(TOP) $(1)"
	@start=$$(date +%s); \
	  ( set -o pipefail; { $(2); } 2>&1 | tee $(TOP_BUILD)/logs/$(1).log ) || { rm -f $@; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/logs/$(1).time
endef

# Refresh a stage's input hash only when the content changes
define top_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOP_SHARED := flow/top/load.tcl flow/scripts/mirror.tcl flow/sdc/$(TOP)_func.sdc

.PHONY: top-force part-views top-synth top-floorplan top-pdn top-scan top-place top-cts top-shift-hold top-leaf-slew top-groute top-route top-eco top-swap top-eco-route top-clock-slew top-shift-eco top-final top-check top-clean

# Partition views, one OpenROAD session a view
$(TOP_VIEWS)/views.hash: $(TOP_BLOCK_DB) top-force
	$(call top_hash,$(TOP_BLOCK_DB) $(TOP_BLOCK_SPEF) $(TOP_BLOCK_SDC) flow/top/views.tcl,$(TOP_BLOCK_CLOCKS) $(foreach corner,$(TOP_BLOCK_CORNERS),$(TOP_BLOCK_LIBS_$(corner))))

$(TOP_VIEWS)/$(TOP_BLOCK).lef: $(TOP_VIEWS)/views.hash
	$(call top_run,views_lef,env VIEW=lef BLOCK_DB=$(TOP_BLOCK_DB) BLOCK_SDC=$(TOP_BLOCK_SDC) BLOCK_CLOCKS=$(TOP_BLOCK_CLOCKS) $(TOP_OPENROAD) flow/top/views.tcl)

$(TOP_VIEWS)/$(TOP_BLOCK)_%.lib: $(TOP_VIEWS)/views.hash
	$(call top_run,views_$*,env VIEW=$* BLOCK_DB=$(TOP_BLOCK_DB) BLOCK_SPEF=$(TOP_BLOCK_SPEF) BLOCK_SDC=$(TOP_BLOCK_SDC) BLOCK_LIBS="$(TOP_BLOCK_LIBS_$*)" BLOCK_CLOCKS=$(TOP_BLOCK_CLOCKS) $(TOP_OPENROAD) flow/top/views.tcl)

# Collect the partition's clock insertion for the top's port constraints
$(TOP_VIEWS)/$(TOP_BLOCK)_clock.tcl: $(foreach corner,$(TOP_BLOCK_CORNERS),$(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).lib)
	@{ echo "# Generated by flow/top.mk from the partition's timing views"; \
	  echo "set $(TOP_BLOCK)_insertion {$(foreach corner,$(TOP_BLOCK_CORNERS),$(corner) $$(awk '$$1 == "ch_clk" {print $$2}' $(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).insertion))}"; \
	  echo "set $(TOP_BLOCK)_mrg_insertion {$(foreach corner,$(TOP_BLOCK_CORNERS),$(corner) $$(awk '$$1 == "mrg_clk" {print $$2}' $(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).insertion))}"; } > $@
	@cat $@

part-views: $(TOP_BLOCK_VIEWS)

# The partition's mean scan_clk insertion behind its pin in shift, one
# session a corner, for the top's shift balance across the levels
TOP_BLOCK_SHIFT_SDC ?= flow/sdc/$(TOP_BLOCK)_shift.sdc
TOP_SCAN_CORNERS := slow fast

$(TOP_VIEWS)/scan_insertion.hash: $(TOP_BLOCK_DB) top-force
	$(call top_hash,$(TOP_BLOCK_DB) $(TOP_BLOCK_SPEF) $(TOP_BLOCK_SHIFT_SDC) flow/top/scan_insertion.tcl,$(foreach corner,$(TOP_SCAN_CORNERS),$(TOP_BLOCK_LIBS_$(corner))))

$(TOP_VIEWS)/$(TOP_BLOCK)_%.scan_insertion: $(TOP_VIEWS)/scan_insertion.hash
	$(call top_run,scan_insertion_$*,env VIEW=$* BLOCK_DB=$(TOP_BLOCK_DB) BLOCK_SPEF=$(TOP_BLOCK_SPEF) BLOCK_SHIFT_SDC=$(TOP_BLOCK_SHIFT_SDC) BLOCK_LIBS="$(TOP_BLOCK_LIBS_$*)" $(TOP_OPENROAD) flow/top/scan_insertion.tcl)

# The same session writes the partition's shift timing view of its corner
$(TOP_VIEWS)/$(TOP_BLOCK)_%_shift.lib: $(TOP_VIEWS)/$(TOP_BLOCK)_%.scan_insertion
	@test -f $@

$(TOP_VIEWS)/$(TOP_BLOCK)_scan.tcl: $(foreach corner,$(TOP_SCAN_CORNERS),$(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).scan_insertion)
	@{ echo "# Generated by flow/top.mk from flow/top/scan_insertion.tcl on the partition's database"; \
	  echo "set $(TOP_BLOCK)_scan_insertion {$(foreach corner,$(TOP_SCAN_CORNERS),$(corner) $$(awk '$$1 == "scan_clk" {print $$2}' $(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).scan_insertion))}"; } > $@
	@cat $@

# Synthesis
$(TOP_BUILD)/1_synth.hash: top-force
	$(call top_hash,$(TOP_RTL) $(TOP_BLOCK_RTL) flow/top/synth.tcl $(TOP_SLOW_LIBS) $(TOP_MACRO_LIBS) $(TOP_BLOCK_MACRO_LIBS),$(TOP_RTL) $(TOP_BLOCK_RTL) $(TOP_VT) $(TOP_DONT_USE) $(TOP_PERIOD_PS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	$(call top_run,1_synth,$(TOP_YOSYS) flow/top/synth.tcl)

top-synth: $(TOP_BUILD)/1_synth.v

# Floorplan
$(TOP_BUILD)/2_floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)/$(TOP_BLOCK).lef $(TOP_VIEWS)/$(TOP_BLOCK)_slow.lib top-force
	$(call top_hash,$< $(TOP_VIEWS)/$(TOP_BLOCK).lef $(TOP_VIEWS)/$(TOP_BLOCK)_slow.lib flow/top/floorplan.py,$(TOP_ENV))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash
	$(call top_run,2_floorplan,$(TOP_ODB_PY) flow/top/floorplan.py)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb

# Power grid
$(TOP_BUILD)/3_pdn.hash: $(TOP_BUILD)/2_floorplan.odb top-force
	$(call top_hash,$< $(TOP_SHARED) $(TOP_VIEWS)/$(TOP_BLOCK)_slow.lib flow/top/pdn.tcl,$(TOP_ENV))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.hash
	$(call top_run,3_pdn,env INPUT=2_floorplan $(TOP_OPENROAD) flow/top/pdn.tcl)

top-pdn: $(TOP_BUILD)/3_pdn.odb

# Scan flops in place of the top's own flops
$(TOP_BUILD)/3_scan.hash: $(TOP_BUILD)/3_pdn.odb top-force
	$(call top_hash,$< $(TOP_BUILD)/1_synth.sync flow/scripts/scan.py,$(TOP_ENV))

$(TOP_BUILD)/3_scan.odb: $(TOP_BUILD)/3_scan.hash
	$(call top_run,3_scan,env INPUT=3_pdn OUTPUT=3_scan $(TOP_ODB_PY) flow/scripts/scan.py)

top-scan: $(TOP_BUILD)/3_scan.odb

# Placement, a database after each step
$(TOP_BUILD)/4_1_place_gp.hash: $(TOP_BUILD)/3_scan.odb $(TOP_VIEWS)/$(TOP_BLOCK)_clock.tcl top-force
	$(call top_hash,$< $(TOP_SHARED) $(TOP_VIEWS)/$(TOP_BLOCK)_slow.lib $(TOP_VIEWS)/$(TOP_BLOCK)_clock.tcl flow/top/place_gp.tcl,$(TOP_ENV))

$(TOP_BUILD)/4_1_place_gp.odb: $(TOP_BUILD)/4_1_place_gp.hash
	$(call top_run,4_1_place_gp,env INPUT=3_scan $(TOP_OPENROAD) flow/top/place_gp.tcl)

# Stitch the top's own chains by location
$(TOP_BUILD)/4_1_chains.hash: $(TOP_BUILD)/4_1_place_gp.odb top-force
	$(call top_hash,$< $(TOP_BUILD)/1_synth.sync flow/scripts/scan_stitch.py,$(TOP_ENV) $(TOP_SCAN_PORTS))

$(TOP_BUILD)/4_1_chains.odb: $(TOP_BUILD)/4_1_chains.hash
	$(call top_run,4_1_chains,env INPUT=4_1_place_gp OUTPUT=4_1_chains SCAN_PORTS="$(TOP_SCAN_PORTS)" $(TOP_ODB_PY) flow/scripts/scan_stitch.py)

$(TOP_BUILD)/4_2_place_rsz.hash: $(TOP_BUILD)/4_1_chains.odb top-force
	$(call top_hash,$< $(TOP_SHARED) $(TOP_VIEWS)/$(TOP_BLOCK)_slow.lib $(TOP_VIEWS)/$(TOP_BLOCK)_clock.tcl flow/top/place_rsz.tcl,$(TOP_ENV))

$(TOP_BUILD)/4_2_place_rsz.odb: $(TOP_BUILD)/4_2_place_rsz.hash
	$(call top_run,4_2_place_rsz,env INPUT=4_1_chains $(TOP_OPENROAD) flow/top/place_rsz.tcl)

$(TOP_BUILD)/4_3_place_dp.hash: $(TOP_BUILD)/4_2_place_rsz.odb top-force
	$(call top_hash,$< $(TOP_SHARED) $(TOP_VIEWS)/$(TOP_BLOCK)_slow.lib $(TOP_VIEWS)/$(TOP_BLOCK)_clock.tcl flow/top/place_dp.tcl flow/top/report.tcl,$(TOP_ENV))

$(TOP_BUILD)/4_3_place_dp.odb: $(TOP_BUILD)/4_3_place_dp.hash
	$(call top_run,4_3_place_dp,env INPUT=4_2_place_rsz STAGE_NAME=4_3_place_dp $(TOP_OPENROAD) flow/top/place_dp.tcl)

top-place: $(TOP_BUILD)/4_3_place_dp.odb

# Clock tree, routing, ECO and the final views, on the flow's shared scripts
TOP_LATE_SHARED := flow/scripts/load_corners.tcl flow/scripts/mirror.tcl flow/scripts/timing.tcl flow/sdc/$(TOP)_func.sdc \
  $(TOP_FAST_LIBS) $(foreach corner,slow fast,$(TOP_VIEWS)/$(TOP_BLOCK)_$(corner).lib) $(TOP_VIEWS)/$(TOP_BLOCK)_clock.tcl

$(TOP_BUILD)/5_cts.hash: $(TOP_BUILD)/4_3_place_dp.odb top-force
	$(call top_hash,$< $(TOP_LATE_SHARED) flow/scripts/cts.tcl flow/scripts/clock_root.tcl flow/scripts/clock_gates.tcl flow/scripts/clock_balance.tcl \
    flow/scripts/schedule.tcl flow/top/skew_schedule.tcl flow/top/clock_trunk.tcl flow/top/clock_leaves.tcl,$(TOP_ENV) $(TOP_LATE_ENV))

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.hash
	$(call top_run,5_cts,env INPUT=4_3_place_dp OUTPUT=5_cts $(TOP_LATE) flow/scripts/cts.tcl)

# The partitions' shift views carry the scan_clk arcs across the partition's
# edge (flow/top/scan_insertion.tcl). The shift stage on the global routes and the shift ECO
# time on them and on flow/top/shift_stage.sdc, which gives the registers that
# capture a partition output this much more hold margin for the views' own
# error. Written with the partition's derates and its outputs' early arrival,
# the views read a sample of paths across the edge within 3.7 ps of flat timing
# at SS and FF on top-route-11, where the views written before read them 15 to
# 38 ps optimistic and took 20 ps here. With the partitions' scan clock on a
# delay line it asked for 3,665 hold buffers where 664 had served
# (top-route-9); with the scan trunk it took 1,074 in one round where the
# functional views took 928 and 667 in two (top-route-11).
TOP_BLOCK_SHIFT_EXTRA_PS := 5
TOP_SHIFT_VIEWS := $(foreach corner,slow fast,$(TOP_VIEWS)/$(TOP_BLOCK)_$(corner)_shift.lib)
TOP_LATE_SHIFT_VIEWS = env $(TOP_ENV) $(TOP_LATE_ENV) \
  BLOCK_SLOW_LIB=$(TOP_VIEWS)/$(TOP_BLOCK)_slow_shift.lib BLOCK_FAST_LIB=$(TOP_VIEWS)/$(TOP_BLOCK)_fast_shift.lib \
  SDC_FILE=flow/top/shift_stage.sdc BLOCK_SHIFT_EXTRA_PS=$(TOP_BLOCK_SHIFT_EXTRA_PS) \
  SHIFT_HOLD_UNCERTAINTY_PS=$(shell awk '/set_clock_uncertainty -hold/ {print $$3}' flow/sdc/$(TOP)_shift.sdc) \
  FREE_PORTS=scan_en SETUP_CHECKS="-loops -generated_clocks -multiple_clock" \
  taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit

# Scan clock distribution (flow/top/scan_root.tcl)
# One buffer cell and one stage length throughout, so that every branch keeps
# the same ratio of cell to wire delay from SS to FF. The partitions'
# registers are aimed TOP_SCAN_PART_LAG_PS after the top's on the placement
# estimate. Most paths across the edge in shift run from the partitions'
# stream registers into the landing registers, and few the other way
# (configuration, stream ready). Aimed level on the routed figure, the
# partitions read 29.6 ps early on the global-route estimate, and the shift
# repair there took 2,697 hold buffers in its first round (top-route-11).
TOP_SCAN_CLOCK_CELL     := BUFx12f_ASAP7_75t_$(TOP_CLOCK_VT)
TOP_SCAN_CLOCK_STAGE_UM ?= 45
TOP_SCAN_PART_LAG_PS    ?= 15
TOP_SCAN_ROOT = env INPUT=5_cts OUTPUT=5_1_scan_root SCAN_CLOCK_CELL=$(TOP_SCAN_CLOCK_CELL) \
  SCAN_CLOCK_STAGE_UM=$(TOP_SCAN_CLOCK_STAGE_UM) SCAN_PART_LAG_PS=$(TOP_SCAN_PART_LAG_PS) $(TOP_LATE_SHIFT_VIEWS)

$(TOP_BUILD)/5_1_scan_root.hash: $(TOP_BUILD)/5_cts.odb $(TOP_VIEWS)/$(TOP_BLOCK)_scan.tcl $(TOP_SHIFT_VIEWS) top-force
	$(call top_hash,$< $(TOP_VIEWS)/$(TOP_BLOCK)_scan.tcl $(TOP_SHIFT_VIEWS) $(TOP_LATE_SHARED) flow/sdc/$(TOP)_shift.sdc flow/top/shift_stage.sdc \
    flow/top/scan_root.tcl flow/top/clock_trunk.tcl flow/top/clock_leaves.tcl flow/scripts/schedule.tcl flow/scripts/scan_clock.tcl,$(TOP_ENV) $(TOP_LATE_ENV) \
    $(TOP_SCAN_CLOCK_CELL) $(TOP_SCAN_CLOCK_STAGE_UM) $(TOP_SCAN_PART_LAG_PS) $(TOP_BLOCK_SHIFT_EXTRA_PS))

$(TOP_BUILD)/5_1_scan_root.odb: $(TOP_BUILD)/5_1_scan_root.hash
	$(call top_run,5_1_scan_root,$(TOP_SCAN_ROOT) flow/top/scan_root.tcl)

# Repair hold in the shift mode on its own constraints
$(TOP_BUILD)/5_2_shift.hash: $(TOP_BUILD)/5_1_scan_root.odb top-force
	$(call top_hash,$< $(TOP_LATE_SHARED) flow/sdc/$(TOP)_shift.sdc flow/scripts/shift_hold.tcl flow/scripts/scan_clock.tcl,$(TOP_ENV) $(TOP_LATE_ENV))

$(TOP_BUILD)/5_2_shift.odb: $(TOP_BUILD)/5_2_shift.hash
	$(call top_run,5_2_shift,$(TOP_LATE_SHIFT) flow/scripts/shift_hold.tcl)


$(TOP_BUILD)/6_1_groute.hash: $(TOP_BUILD)/5_2_shift.odb top-force
	$(call top_hash,$< $(TOP_LATE_SHARED) flow/scripts/groute.tcl,$(TOP_ENV) $(TOP_LATE_ENV))

$(TOP_BUILD)/6_1_groute.odb: $(TOP_BUILD)/6_1_groute.hash
	$(call top_run,6_1_groute,env INPUT=5_2_shift OUTPUT=6_1_groute $(TOP_LATE) flow/scripts/groute.tcl)

# Repair shift-mode hold on the global routes, on the shift stage's constraints
# Repair setup again on the full route of the repaired design
TOP_SETUP_ROUNDS := 3

$(TOP_BUILD)/6_1_groute_setup.hash: $(TOP_BUILD)/6_1_groute.odb top-force
	$(call top_hash,$< $(TOP_LATE_SHARED) flow/top/groute_setup.tcl flow/scripts/scan_clock.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_SETUP_ROUNDS))

$(TOP_BUILD)/6_1_groute_setup.odb: $(TOP_BUILD)/6_1_groute_setup.hash
	$(call top_run,6_1_groute_setup,env INPUT=6_1_groute OUTPUT=6_1_groute_setup SETUP_ROUNDS=$(TOP_SETUP_ROUNDS) $(TOP_LATE) flow/top/groute_setup.tcl)

$(TOP_BUILD)/6_1_groute_shift.hash: $(TOP_BUILD)/6_1_groute_setup.odb $(TOP_SHIFT_VIEWS) top-force
	$(call top_hash,$< $(TOP_SHIFT_VIEWS) $(TOP_LATE_SHARED) flow/sdc/$(TOP)_shift.sdc flow/top/shift_stage.sdc flow/scripts/groute_shift.tcl flow/scripts/scan_clock.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_SHIFT_ROUTE) $(TOP_BLOCK_SHIFT_EXTRA_PS))

$(TOP_BUILD)/6_1_groute_shift.odb: $(TOP_BUILD)/6_1_groute_shift.hash
	$(call top_run,6_1_groute_shift,env $(TOP_SHIFT_ROUTE) \
	  INPUT=6_1_groute_setup OUTPUT=6_1_groute_shift $(TOP_LATE_SHIFT_VIEWS) flow/scripts/groute_shift.tcl)

$(TOP_BUILD)/6_2_droute.hash: $(TOP_BUILD)/6_1_groute_shift.odb top-force
	$(call top_hash,$< $(TOP_LATE_SHARED) flow/scripts/droute.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_DROUTE_END_ITER))

$(TOP_BUILD)/6_2_droute.odb: $(TOP_BUILD)/6_2_droute.hash
	$(call top_run,6_2_droute,env INPUT=6_1_groute_shift OUTPUT=6_2_droute DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) $(TOP_LATE) flow/scripts/droute.tcl)

# Extract the routed wires in a session of their own
$(TOP_BUILD)/7_1_extract.hash: $(TOP_BUILD)/6_2_droute.odb top-force
	$(call top_hash,$< $(TOP_LATE_SHARED) flow/scripts/extract.tcl,$(TOP_ENV) $(TOP_LATE_ENV))

$(TOP_BUILD)/6_2_droute.spef: $(TOP_BUILD)/7_1_extract.hash
	$(call top_run,7_1_extract,env INPUT=6_2_droute $(TOP_LATE) flow/scripts/extract.tcl)

$(TOP_BUILD)/7_eco.hash: $(TOP_BUILD)/6_2_droute.odb $(TOP_BUILD)/6_2_droute.spef top-force
	$(call top_hash,$< $(TOP_BUILD)/6_2_droute.spef $(TOP_LATE_SHARED) flow/scripts/eco.tcl flow/scripts/vt_swap.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_ECO_DROUTE_END_ITER) $(TOP_ECO_REPAIR) $(TOP_ECO_VT_ROUNDS) $(TOP_ECO_NEIGHBOUR_UM))

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/7_eco.hash
	$(call top_run,7_eco,env INPUT=6_2_droute OUTPUT=7_eco ECO_DROUTE_END_ITER=$(TOP_ECO_DROUTE_END_ITER) ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_VT_ROUNDS=$(TOP_ECO_VT_ROUNDS) ECO_NEIGHBOUR_UM=$(TOP_ECO_NEIGHBOUR_UM) ECO_KEEP_SCAN_NETS=0 $(TOP_LATE) flow/scripts/eco.tcl)

# Repair hold in the shift mode on the routed wires (see the partition's
# shift ECO in flow/flow.mk), outside the final stage's inputs:
# 'make top-shift-eco'
# It repairs to the partition's 5 ps. The functional ECO's 12 ps allows for
# flat timing across the partition edge, which the functional views, with no
# scan_clk arcs, do not time in shift.
TOP_ECO_ATTEMPTS := 4
TOP_SHIFT_ECO_HOLD_MARGIN_PS := 5

$(TOP_BUILD)/7_2_shift_eco.hash: $(TOP_BUILD)/7_eco.odb $(TOP_SHIFT_VIEWS) top-force
	$(call top_hash,$< $(TOP_BUILD)/7_eco.spef $(TOP_LATE_SHARED) $(TOP_SHIFT_VIEWS) flow/sdc/$(TOP)_shift.sdc flow/top/shift_stage.sdc flow/scripts/eco.tcl flow/scripts/eco_retry.sh flow/scripts/vt_swap.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_ECO_DROUTE_END_ITER) $(TOP_ECO_NEIGHBOUR_UM) $(TOP_ECO_ATTEMPTS) $(TOP_SHIFT_ECO_HOLD_MARGIN_PS) $(TOP_BLOCK_SHIFT_EXTRA_PS))

$(TOP_BUILD)/7_2_shift_eco.odb: $(TOP_BUILD)/7_2_shift_eco.hash
	$(call top_run,7_2_shift_eco,bash flow/scripts/eco_retry.sh $(TOP_ECO_ATTEMPTS) $(TOP_BUILD)/logs/7_2_shift_eco \
	  env ECO_REPAIR=1 ECO_VT_ROUNDS=0 ECO_DROUTE_END_ITER=$(TOP_ECO_DROUTE_END_ITER) ECO_NEIGHBOUR_UM=$(TOP_ECO_NEIGHBOUR_UM) ECO_KEEP_SCAN_NETS=1 \
	  INPUT=7_eco OUTPUT=7_2_shift_eco ECO_HOLD_MARGIN_PS=$(TOP_SHIFT_ECO_HOLD_MARGIN_PS) $(TOP_LATE_SHIFT_VIEWS) flow/scripts/eco.tcl)

# Threshold-voltage swaps for hold and slew in each mode (see the partition's
# in flow/flow.mk). The shift session times the partitions on their
# functional views, as sign-off does. The routed database's extraction read
# the same slack as sign-off's at this level in release-4 (setup +29.1 ps,
# hold +0.3 ps).
TOP_SWAP = ECO_VT_ROUNDS=4 ECO_HOLD_MARGIN_PS=5 ECO_SETUP_MARGIN_PS=20 ECO_SLEW_LIMIT_PS=310
# The shift session holds scan_en at 1 and reads the SEQ libraries without the
# clock gate's condition (see PART_LATE_SHIFT), as sign-off times the mode:
# with scan_en freed, the inputs' reference register read 5.8 ps later than
# sign-off's, and rec_ready's hold +4.2 ps where sign-off read -1.6 ps
# (release-4).
TOP_SWAP_SHIFT = env $(TOP_ENV) $(TOP_LATE_ENV) SDC_FILE=flow/sdc/$(TOP)_shift.sdc FREE_PORTS= \
  SETUP_CHECKS="-loops -generated_clocks -multiple_clock" \
  SLOW_LIBS="$(call part_shift_libs,$(TOP_SLOW_LIBS))" FAST_LIBS="$(call part_shift_libs,$(TOP_FAST_LIBS))" \
  taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit

$(TOP_BUILD)/7_3_swap.hash: $(TOP_BUILD)/7_eco.odb $(PART_SHIFT_SEQ_LIBS) top-force
	$(call top_hash,$< $(TOP_BUILD)/7_eco.spef $(PART_SHIFT_SEQ_LIBS) $(TOP_LATE_SHARED) flow/sdc/$(TOP)_shift.sdc flow/scripts/swap_eco.tcl flow/scripts/vt_swap.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_SWAP))

$(TOP_BUILD)/7_3_swap.odb: $(TOP_BUILD)/7_3_swap.hash
	$(call top_run,7_3_swap,env INPUT=7_eco OUTPUT=7_3_swap_func SPEF=7_eco ECO_MODE=func $(TOP_SWAP) $(TOP_LATE) flow/scripts/swap_eco.tcl && \
	  env INPUT=7_3_swap_func OUTPUT=7_3_swap SPEF=7_eco ECO_MODE=shift ECO_GUARD=7_3_swap_func $(TOP_SWAP) $(TOP_SWAP_SHIFT) flow/scripts/swap_eco.tcl && \
	  cp $(TOP_BUILD)/7_eco.spef $(TOP_BUILD)/7_3_swap.spef)

# Buffer what the swaps leave under the margins, and route the change
# A pin under 2 ps of hold after the swaps, which aim at 5 ps, or over 310 ps
# of slew gets a buffer in front of it, and detailed_route finishes the
# changed nets (flow/scripts/eco_route.tcl, runs/top-eco-route-1.rst). The
# margins count against the routed database's own extraction. Each mode has
# a session, and the shift session buffers no endpoint within 80 ps of the
# functional setup. With nothing under the margins the stage leaves the
# database as it is; a reroute of the top took an hour on four threads.
TOP_ECO_ROUTE = ECO_ROUTE_HOLD_MARGIN_PS=2 ECO_ROUTE_SETUP_MARGIN_PS=20 ECO_ROUTE_HOLD_ROUNDS=4 \
  ECO_ROUTE_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_ROUTE_SLEW_LIMIT_PS=310 ECO_ROUTE_DROUTE_END_ITER=64 \
  ECO_ROUTE_PORT_BUFFER=BUFx2_ASAP7_75t_R

# Its shift session times the partitions on their shift views, as the shift
# pass on the global routes does. On the functional views it saw no path
# across the edge in shift, and the configuration paths into the partitions
# read -15.1 ps at FF on the views after it (runs/top-shift-views-2.rst).
TOP_ECO_ROUTE_SHIFT = env $(TOP_ENV) $(TOP_LATE_ENV) \
  BLOCK_SLOW_LIB=$(TOP_VIEWS)/$(TOP_BLOCK)_slow_shift.lib BLOCK_FAST_LIB=$(TOP_VIEWS)/$(TOP_BLOCK)_fast_shift.lib \
  SDC_FILE=flow/top/shift_stage.sdc BLOCK_SHIFT_EXTRA_PS=$(TOP_BLOCK_SHIFT_EXTRA_PS) \
  SHIFT_HOLD_UNCERTAINTY_PS=$(shell awk '/set_clock_uncertainty -hold/ {print $$3}' flow/sdc/$(TOP)_shift.sdc) FREE_PORTS= \
  SETUP_CHECKS="-loops -generated_clocks -multiple_clock" \
  SLOW_LIBS="$(call part_shift_libs,$(TOP_SLOW_LIBS))" FAST_LIBS="$(call part_shift_libs,$(TOP_FAST_LIBS))" \
  taskset -c $(TOP_CPUS) openroad -threads $(TOP_THREADS) -no_init -no_splash -exit

$(TOP_BUILD)/7_4_eco_route.hash: $(TOP_BUILD)/7_3_swap.odb $(PART_SHIFT_SEQ_LIBS) $(TOP_SHIFT_VIEWS) top-force
	$(call top_hash,$< $(TOP_BUILD)/7_3_swap.spef $(PART_SHIFT_SEQ_LIBS) $(TOP_SHIFT_VIEWS) $(TOP_VIEWS)/$(TOP_BLOCK)_scan.tcl $(TOP_LATE_SHARED) \
    flow/sdc/$(TOP)_shift.sdc flow/top/shift_stage.sdc flow/scripts/eco_route.tcl flow/scripts/vt_swap.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_ECO_ROUTE) $(TOP_BLOCK_SHIFT_EXTRA_PS))

$(TOP_BUILD)/7_4_eco_route.odb: $(TOP_BUILD)/7_4_eco_route.hash
	$(call top_run,7_4_eco_route,env INPUT=7_3_swap OUTPUT=7_4_eco_route_func SPEF=7_3_swap $(TOP_ECO_ROUTE) $(TOP_LATE) flow/scripts/eco_route.tcl && \
	  env INPUT=7_4_eco_route_func OUTPUT=7_4_eco_route SPEF=7_4_eco_route_func ECO_ROUTE_GUARD=7_4_eco_route_func $(TOP_ECO_ROUTE) $(TOP_ECO_ROUTE_SHIFT) flow/scripts/eco_route.tcl)

# Repeaters on clock nets over the slew limit
# The buffer ECO's repair_design leaves clock nets alone (top-route-13: one
# leaf-split buffer's input at 355 ps at SS against sign-off's 320 ps).
TOP_CLOCK_SLEW = CLOCK_SLEW_LIMIT_PS=310 CLOCK_SLEW_BUFFER=BUFx12f_ASAP7_75t_$(TOP_CLOCK_VT) CLOCK_SLEW_DROUTE_END_ITER=64

$(TOP_BUILD)/7_5_clock_slew.hash: $(TOP_BUILD)/7_4_eco_route.odb top-force
	$(call top_hash,$< $(TOP_BUILD)/7_4_eco_route.spef $(TOP_LATE_SHARED) flow/scripts/clock_slew.tcl flow/scripts/route_splits.tcl flow/scripts/vt_swap.tcl,$(TOP_ENV) $(TOP_LATE_ENV) $(TOP_CLOCK_SLEW))

$(TOP_BUILD)/7_5_clock_slew.odb: $(TOP_BUILD)/7_5_clock_slew.hash
	$(call top_run,7_5_clock_slew,env INPUT=7_4_eco_route OUTPUT=7_5_clock_slew SPEF=7_4_eco_route $(TOP_CLOCK_SLEW) $(TOP_LATE) flow/scripts/clock_slew.tcl)

$(TOP_BUILD)/8_final.hash: $(TOP_BUILD)/7_5_clock_slew.odb $(TOP_BLOCK_GDS) top-force
	$(call top_hash,$< $(TOP_LATE_SHARED) flow/scripts/final.tcl flow/scripts/gds.sh flow/scripts/gds_dates.py $(TOP_GDS_FILES),$(TOP_ENV) $(TOP_LATE_ENV))

$(TOP_BUILD)/8_final.odb: $(TOP_BUILD)/8_final.hash
	$(call top_run,8_final,env INPUT=7_5_clock_slew OUTPUT=8_final $(TOP_LATE) flow/scripts/final.tcl && \
	  bash flow/scripts/gds.sh $(TOP_BUILD)/8_final $(TOP) "$(TOP_LEFS) $(CURDIR)/$(TOP_VIEWS)/$(TOP_BLOCK).lef" "$(TOP_GDS_FILES)")

top-cts: $(TOP_BUILD)/5_cts.odb
top-shift-hold: $(TOP_BUILD)/5_2_shift.odb
top-groute: $(TOP_BUILD)/6_1_groute_shift.odb
top-route: $(TOP_BUILD)/6_2_droute.odb
top-eco: $(TOP_BUILD)/7_eco.odb
top-swap: $(TOP_BUILD)/7_3_swap.odb
top-eco-route: $(TOP_BUILD)/7_4_eco_route.odb
top-clock-slew: $(TOP_BUILD)/7_5_clock_slew.odb
top-shift-eco: $(TOP_BUILD)/7_2_shift_eco.odb
top-final: $(TOP_BUILD)/8_final.odb

# Hold the placed top to its floorplan
top-check: $(TOP_BUILD)/4_3_place_dp.odb
	$(TOP_ODB_PY) tests/check_top_floorplan.py $<

top-clean:
	rm -rf $(TOP_BUILD) $(TOP_VIEWS)

# Judge the leaves' clock slew on the global routes (flow/top/leaf_slew.tcl)
top-leaf-slew: $(TOP_BUILD)/6_1_groute_shift.odb
	$(TOP_LATE) flow/top/leaf_slew.tcl

# Open a shell command in the environment of the late stages, for reports by hand
top-shell:
	@env $(TOP_ENV) $(TOP_LATE_ENV) $(TOP_SHELL_COMMAND)
