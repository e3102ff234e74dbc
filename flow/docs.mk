# Generated documents of a finished build

SHELL := /bin/bash

# Inputs
# The rules read a finished build and never name a flow database as a
# prerequisite, so that make cannot start a stage to bring one up to date.
# Name the run and the commit that built it: the documents print both.
DOC_BUILD    ?= build
DOC_WORK     ?= $(DOC_BUILD)/docs
DOC_RUN      ?=
DOC_COMMIT   ?=
DOC_CPUS     ?= 12-14
DOC_PART_RUN ?= $(DOC_BUILD)/signoff/sienna_part
DOC_TOP_RUN  ?= $(DOC_BUILD)/signoff/sienna_top
DOC_VIEW_DIR ?= $(DOC_BUILD)/part_views
DOC_PART_SCHEDULE ?= flow/scripts/skew_schedule.tcl
DOC_TOP_SCHEDULE  ?= flow/top/skew_schedule.tcl
DOC_BLOCKS   ?= u_part0 u_part1 u_part2 u_part3
DOC_PYTHON   ?= $(or $(PYTHON),python3)
DOC_SKEW_RST ?= doc/skew_schedule.rst
DOC_HOLD_RST ?= doc/hold_buffers.rst

# Stages in build order after the one named first, with the mode whose hold
# each repairs. A build from before the swap stages (release-4) names its own
# list without 8_3_swap and 7_3_swap, and one from before the buffer ECO stages
# without 8_4_eco_route and 7_4_eco_route, and one from before the top's clock
# slew stage without 7_5_clock_slew.
DOC_PART_BASE   ?= 5_place
DOC_PART_STAGES ?= 6_cts:func 6_2_shift:shift 7_1_groute:func 7_1_groute_shift:shift 7_2_droute:none 8_eco:func \
  8_3_swap:both 8_4_eco_route:both 9_final:none
DOC_TOP_BASE    ?= 4_3_place_dp
DOC_TOP_STAGES  ?= 5_cts:func 5_1_scan_root:none 5_2_shift:shift 6_1_groute:func \
  6_1_groute_setup:func 6_1_groute_shift:shift 6_2_droute:none 7_eco:func 7_3_swap:both 7_4_eco_route:both 7_5_clock_slew:none 8_final:none
DOC_PART_HOLD_PCT ?= 10
DOC_TOP_HOLD_PCT  ?= 8

# Libraries of each corner, with the SEQ libraries' clock gate arc
# condition taken out as in the project's checks
DOC_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
DOC_MACROS  := fakeram7_64x256 fakeregfile_128x64
doc_libs = $(foreach vt,L R SL,\
  $(DOC_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(DOC_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(DOC_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(DOC_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(DOC_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(DOC_MACROS),$(DOC_LIB_DIR)/$(macro).lib)
doc_role = $(if $(filter FF,$(1)),fast,slow)
DOC_SEQ_LIBS := $(filter $(DOC_WORK)/liberty/%,$(call doc_libs,SS) $(call doc_libs,FF))

DOC_STA    = taskset -c $(DOC_CPUS) sta -no_splash -exit
DOC_ODB_PY = taskset -c $(DOC_CPUS) openroad -no_splash -exit -python
DOC_SKEW_SCRIPTS := scripts/skew_schedule_doc.tcl scripts/timing_session.tcl scripts/clock_arrivals.tcl

.PHONY: doc-skew doc-hold doc-chains doc-names doc-force

# Scan chain table of the integration notes, traced in both levels' final
# databases
DOC_CHAINS_RST ?= doc/scan_chains.rst
doc-chains: doc-names
	$(DOC_ODB_PY) scripts/scan_chains_doc.py --part-db $(DOC_BUILD)/sienna_part/9_final.odb \
	  --top-db $(DOC_BUILD)/sienna_top/8_final.odb --run "$(DOC_RUN)" --commit "$(DOC_COMMIT)" --output $(DOC_CHAINS_RST)

doc-names:
	@if [ -z "$(DOC_RUN)" ] || [ -z "$(DOC_COMMIT)" ]; then \
	  echo "doc: name the run and its commit, as in make doc-skew DOC_RUN=release-4 DOC_COMMIT=c9731a2"; exit 1; fi

$(DOC_SEQ_LIBS): $(DOC_WORK)/liberty/%.lib: $(DOC_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.partial
	@if cmp -s $< $@.partial; then echo "no clock gate condition found in $<"; rm $@.partial; exit 1; fi
	mv $@.partial $@

# Timing sessions of the skew schedule, one level, mode and corner each
# A shift session moves the scheduled pins by the offsets of the functional
# session of its corner, so it follows that session.
doc_session_files = CHECK_ARRIVALS=$(DOC_WORK)/skew/$(1).arrivals CHECK_SLACK=$(DOC_WORK)/skew/$(1).slack \
  DOC_DATA=$(DOC_WORK)/skew/$(1).data
doc_reference = $(if $(filter shift,$(1)),$(DOC_WORK)/skew/$(2)_func_$(3).data)

define doc_session_rules
$(DOC_WORK)/skew/part_$(1)_$(2).data: $(DOC_SKEW_SCRIPTS) $(DOC_PART_RUN)/layout/final.v \
    $(DOC_PART_RUN)/parasitics/$(2).spef flow/sdc/sienna_part_$(1).sdc $(DOC_PART_SCHEDULE) \
    $(call doc_libs,$(2)) $(call doc_reference,$(1),part,$(2))
	@mkdir -p $(DOC_WORK)/skew
	@echo "== doc part $(1) $(2)"
	env CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_ROLE=$(call doc_role,$(2)) CHECK_TOP=sienna_part \
	  CHECK_SDC=flow/sdc/sienna_part_$(1).sdc CHECK_LIBS="$(call doc_libs,$(2))" CHECK_MACROS="$(DOC_MACROS)" \
	  CHECK_NETLISTS=$(DOC_PART_RUN)/layout/final.v CHECK_SPEF=$(DOC_PART_RUN)/parasitics/$(2).spef \
	  CHECK_TOP_SCHEDULE=$(DOC_PART_SCHEDULE) DOC_REFERENCE=$(call doc_reference,$(1),part,$(2)) \
	  $(call doc_session_files,part_$(1)_$(2)) \
	  $(DOC_STA) scripts/skew_schedule_doc.tcl > $(DOC_WORK)/skew/part_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(DOC_WORK)/skew/part_$(1)_$(2).log; exit 1; }

$(DOC_WORK)/skew/flat_$(1)_$(2).data: $(DOC_SKEW_SCRIPTS) $(DOC_TOP_RUN)/layout/final.v $(DOC_PART_RUN)/layout/final.v \
    $(DOC_TOP_RUN)/parasitics/$(2).spef $(DOC_PART_RUN)/parasitics/$(2).spef flow/sdc/sienna_top_$(1).sdc \
    flow/sdc/sienna_top_flat.sdc flow/sdc/sienna_top_flat_shift.sdc $(DOC_PART_SCHEDULE) $(DOC_TOP_SCHEDULE) \
    $(call doc_libs,$(2)) $(call doc_reference,$(1),flat,$(2))
	@mkdir -p $(DOC_WORK)/skew
	@echo "== doc top $(1) $(2)"
	env CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_ROLE=$(call doc_role,$(2)) CHECK_TOP=sienna_top \
	  CHECK_SDC=flow/sdc/sienna_top_$(1).sdc $(if $(filter func,$(1)),CHECK_FLAT_SDC=flow/sdc/sienna_top_flat.sdc CHECK_BLOCK_CLOCK_PORTS=mrg_clk,CHECK_FLAT_SDC=flow/sdc/sienna_top_flat_shift.sdc) \
	  CHECK_LIBS="$(call doc_libs,$(2))" CHECK_MACROS="$(DOC_MACROS)" \
	  CHECK_NETLISTS="$(DOC_TOP_RUN)/layout/final.v $(DOC_PART_RUN)/layout/final.v" \
	  CHECK_SPEF=$(DOC_TOP_RUN)/parasitics/$(2).spef CHECK_BLOCK_SPEF=$(DOC_PART_RUN)/parasitics/$(2).spef \
	  CHECK_BLOCK_INSTANCES="$(DOC_BLOCKS)" CHECK_TOP_SCHEDULE=$(DOC_TOP_SCHEDULE) CHECK_SCHEDULE_VIEW_DIR=$(DOC_VIEW_DIR) \
	  CHECK_BLOCK_SCHEDULE=$(DOC_PART_SCHEDULE) DOC_REFERENCE=$(call doc_reference,$(1),flat,$(2)) \
	  $(call doc_session_files,flat_$(1)_$(2)) \
	  $(DOC_STA) scripts/skew_schedule_doc.tcl > $(DOC_WORK)/skew/flat_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(DOC_WORK)/skew/flat_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call doc_session_rules,$(mode),$(corner)))))

DOC_SKEW_DATA := $(foreach level,part flat,$(foreach mode,func shift,$(foreach corner,SS FF,$(DOC_WORK)/skew/$(level)_$(mode)_$(corner).data)))

# Skew schedule: each group's sinks, offsets, paths and the hold they move
doc-skew: doc-names $(DOC_SKEW_DATA)
	$(DOC_PYTHON) scripts/skew_schedule_doc.py --run "$(DOC_RUN)" --commit "$(DOC_COMMIT)" \
	  --part-schedule $(DOC_PART_SCHEDULE) --top-schedule $(DOC_TOP_SCHEDULE) --blocks "$(DOC_BLOCKS)" \
	  --output $(DOC_SKEW_RST) $(DOC_SKEW_DATA)

# Hold buffers by the stage that inserted them, from every stage database
$(DOC_WORK)/hold/sienna_part.tsv: scripts/hold_stages.py scripts/hold_area.py scripts/layout_cells.py doc-force
	@mkdir -p $(dir $@)
	$(DOC_ODB_PY) scripts/hold_stages.py $@ $(DOC_PART_HOLD_PCT) $(DOC_BUILD)/sienna_part $(DOC_PART_BASE) $(DOC_PART_STAGES)

$(DOC_WORK)/hold/sienna_top.tsv: scripts/hold_stages.py scripts/hold_area.py scripts/layout_cells.py doc-force
	@mkdir -p $(dir $@)
	$(DOC_ODB_PY) scripts/hold_stages.py $@ $(DOC_TOP_HOLD_PCT) $(DOC_BUILD)/sienna_top $(DOC_TOP_BASE) $(DOC_TOP_STAGES)

doc-hold: doc-names $(DOC_WORK)/hold/sienna_part.tsv $(DOC_WORK)/hold/sienna_top.tsv
	$(DOC_PYTHON) scripts/hold_buffers_doc.py --run "$(DOC_RUN)" --commit "$(DOC_COMMIT)" --output $(DOC_HOLD_RST) \
	  $(DOC_WORK)/hold/sienna_part.tsv $(DOC_WORK)/hold/sienna_top.tsv
