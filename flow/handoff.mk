# Hand-off views for chip integration

# The build whose final databases and sign-off runs are handed off
# These are inputs only: no rule here rebuilds them.
HANDOFF_BUILD   ?= build
HANDOFF_SIGNOFF ?= $(HANDOFF_BUILD)/signoff
HANDOFF_OUT     ?= build/handoff
HANDOFF_WORK    := $(HANDOFF_OUT)/work

# Parasitics: the sign-off's extraction of each corner (signoff), or the
# flow's own extraction for every corner (flow)
HANDOFF_SPEF ?= signoff

# Run on two pinned cores
# The thread count is fixed here, as in the flow.
HANDOFF_CPUS ?= 12-13
override HANDOFF_THREADS := 2

HANDOFF_LEVELS  := $(PART) $(TOP)
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_NETS    := VDD VSS
HANDOFF_TIMING_REPORTS := setup hold max_slew max_capacitance max_fanout min_pulse_width min_period max_skew
HANDOFF_ROLE_SS := slow
HANDOFF_ROLE_TT := typical
HANDOFF_ROLE_FF := fast

# Sources of each level
HANDOFF_STEM_$(PART)      := $(HANDOFF_BUILD)/$(PART)/9_final
HANDOFF_STEM_$(TOP)       := $(HANDOFF_BUILD)/$(TOP)/8_final
HANDOFF_FLOW_SPEF_$(PART) := $(HANDOFF_BUILD)/$(PART)/8_4_eco_route.spef
HANDOFF_FLOW_SPEF_$(TOP)  := $(HANDOFF_BUILD)/$(TOP)/7_5_clock_slew.spef
HANDOFF_VIEWS             := $(HANDOFF_BUILD)/part_views
handoff_layers = $(wordlist 1,$(patsubst M%,%,$(1)),M1 M2 M3 M4 M5 M6 M7 M8 M9)
HANDOFF_LAYERS_$(PART)    := $(call handoff_layers,$(PART_MAX_LAYER))
HANDOFF_LAYERS_$(TOP)     := $(call handoff_layers,$(TOP_MAX_LAYER))

# Libraries of one corner, all three threshold voltages
# The SEQ libraries are read without the clock gates' enable condition, as
# sign-off reads them: under it OpenSTA passes no clock edge through a gate
# whose SE is held at 1, and shift mode would lose every gated register.
HANDOFF_SEQ_DIR := $(HANDOFF_WORK)/liberty
handoff_cell_libs = $(foreach lib,$(call top_vt_libs,$(1),L R SL),\
  $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_SEQ_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_SEQ_LIBS := $(filter $(HANDOFF_SEQ_DIR)/%,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_cell_libs,$(corner))))
HANDOFF_LIBS_$(PART) = $(call handoff_cell_libs,$(1)) $(PART_MACRO_LIBS)
HANDOFF_LIBS_$(TOP)  = $(call handoff_cell_libs,$(1)) $(TOP_MACRO_LIBS)
HANDOFF_SOURCE_LIBS := $(sort $(foreach corner,$(HANDOFF_CORNERS),$(call top_vt_libs,$(corner),L R SL)) $(PART_MACRO_LIBS) $(TOP_MACRO_LIBS))

# Every input, checked before anything is written
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(wildcard flow/sdc/$(level)_*.sdc))
HANDOFF_SIGNOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(HANDOFF_SIGNOFF)/$(level)/report.json $(HANDOFF_SIGNOFF)/$(level)/layout/final.odb \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(foreach report,$(HANDOFF_TIMING_REPORTS),$(HANDOFF_SIGNOFF)/$(level)/timing/$(mode)/$(corner)/$(report).rpt))) \
  $(foreach net,$(HANDOFF_NETS),$(HANDOFF_SIGNOFF)/$(level)/ir/$(net).log $(HANDOFF_SIGNOFF)/$(level)/ir/$(net).voltage.csv) \
  $(if $(filter signoff,$(HANDOFF_SPEF)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(corner).spef)))
# A report with nothing to list is written empty.
HANDOFF_MAY_BE_EMPTY := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach report,$(filter-out setup hold,$(HANDOFF_TIMING_REPORTS)),$(HANDOFF_SIGNOFF)/$(level)/timing/$(mode)/$(corner)/$(report).rpt))))
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),\
  $(HANDOFF_STEM_$(level)).odb $(HANDOFF_STEM_$(level)).gds $(HANDOFF_FLOW_SPEF_$(level))) \
  $(HANDOFF_VIEWS)/$(PART).lef $(HANDOFF_VIEWS)/$(PART)_clock.tcl \
  $(HANDOFF_SIGNOFF_FILES) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach level,$(HANDOFF_LEVELS),flow/sdc/$(level)_$(mode).sdc))
HANDOFF_SCRIPTS := flow/handoff.mk $(wildcard flow/handoff/*.tcl flow/handoff/*.py)

HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit
HANDOFF_STA      = taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit
HANDOFF_PYTHON   = taskset -c $(HANDOFF_CPUS) $(PYTHON)

# Run a step with its log and its run time
# A failing command, or an error in its log, fails the step and removes its
# output. A SPEF name that the database lacks (STA-1647 to 1650) is only a
# warning to the tool, and fails the step too.
HANDOFF_LOG_ERRORS := ^(\[ERROR|Error|ERROR)|^\[WARNING STA-(164[7-9]|1650)\]

define handoff_run
	@mkdir -p $(HANDOFF_WORK) $(dir $@)
	@echo "== handoff $(1)"
	@start=$$(date +%s); \
	  ( set -o pipefail; { $(2); } 2>&1 | tee $(HANDOFF_WORK)/$(1).log ) || { rm -f $@; exit 1; }; \
	  if grep -n -E '$(HANDOFF_LOG_ERRORS)' $(HANDOFF_WORK)/$(1).log; then \
	    echo "handoff: $(1) logged an error"; rm -f $@; exit 1; fi; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_WORK)/$(1).time
endef

# Copy a file, failing on an empty source
define handoff_copy
	@mkdir -p $(dir $@)
	@test -s $(1) || { echo "handoff: $(1) is empty"; exit 1; }
	cp $(1) $@.partial
	@mv $@.partial $@
endef

.PHONY: handoff-force

# Check the inputs and hash their content
# Every step hangs on this hash, so the hand-off is written again exactly when
# an input, a script or a setting changes.
$(HANDOFF_WORK)/inputs.hash: handoff-force
	@mkdir -p $(HANDOFF_WORK)
	@case "$(HANDOFF_SPEF)" in signoff|flow) ;; *) echo "handoff: HANDOFF_SPEF is signoff or flow, not '$(HANDOFF_SPEF)'"; exit 1;; esac
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  if [ ! -f $$file ]; then echo "handoff: missing input $$file"; missing=1; fi; done; \
	  for file in $(filter-out $(HANDOFF_MAY_BE_EMPTY),$(HANDOFF_INPUTS)); do \
	  if [ -f $$file ] && [ ! -s $$file ]; then echo "handoff: empty input $$file"; missing=1; fi; done; \
	  if [ $$missing = 1 ]; then \
	    echo "handoff: $(HANDOFF_BUILD) lacks a final database, the partition's views or a sign-off run in $(HANDOFF_SIGNOFF): build them, or point HANDOFF_BUILD at a complete build"; \
	    echo "handoff: where the sign-off wrote no SPEF of each corner, HANDOFF_SPEF=flow hands off the flow's own extraction"; \
	    exit 1; fi
	@{ sha256sum $(sort $(HANDOFF_INPUTS) $(HANDOFF_SDC) $(HANDOFF_SCRIPTS) $(HANDOFF_SOURCE_LIBS)); \
	  echo '$(HANDOFF_BUILD) $(HANDOFF_SIGNOFF) $(HANDOFF_SPEF)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Read the SEQ libraries without the clock gates' enable condition
$(HANDOFF_SEQ_LIBS): $(HANDOFF_SEQ_DIR)/%.lib: $(TOP_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.partial
	@if cmp -s $< $@.partial; then echo "handoff: no clock gate condition found in $<"; rm $@.partial; exit 1; fi
	@mv $@.partial $@

# Views of one level
define handoff_level
HANDOFF_FILES += $(HANDOFF_OUT)/$(1)/$(1).gds $(HANDOFF_OUT)/$(1)/$(1).lef $(HANDOFF_OUT)/$(1)/$(1).v $(HANDOFF_OUT)/$(1)/$(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef) \
  $(patsubst flow/sdc/%,$(HANDOFF_OUT)/$(1)/%,$(filter flow/sdc/$(1)_%,$(HANDOFF_SDC))) \
  $(HANDOFF_WORK)/$(1)_reports.done

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_WORK)/inputs.hash
	$$(call handoff_copy,$(HANDOFF_STEM_$(1)).gds)

$(HANDOFF_OUT)/$(1)/$(1).lef: $(HANDOFF_WORK)/inputs.hash
	$$(call handoff_run,$(1)_lef,env DATABASE=$(HANDOFF_STEM_$(1)).odb BLOCKED_LAYERS="$(HANDOFF_LAYERS_$(1))" LEF=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl)

# One session writes both netlists
$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_WORK)/inputs.hash
	$$(call handoff_run,$(1)_netlist,env DESIGN=$(1) DATABASE=$(HANDOFF_STEM_$(1)).odb NETLIST=$$@ PG_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).pg.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl)

$(HANDOFF_OUT)/$(1)/$(1).pg.v: $(HANDOFF_OUT)/$(1)/$(1).v
	@test -f $$@

$(HANDOFF_OUT)/$(1)/$(1)_%.sdc: flow/sdc/$(1)_%.sdc $(HANDOFF_WORK)/inputs.hash
	$$(call handoff_copy,$$<)

# The sign-off's parasitics are read from a copy of the database, which must
# equal the one handed off, so that the netlists and the SPEF name the same nets.
$(HANDOFF_OUT)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/inputs.hash
ifeq ($(HANDOFF_SPEF),signoff)
	@cmp -s $(HANDOFF_SIGNOFF)/$(1)/layout/final.odb $(HANDOFF_STEM_$(1)).odb || \
	  { echo "handoff: the sign-off run in $(HANDOFF_SIGNOFF)/$(1) extracted another database than $(HANDOFF_STEM_$(1)).odb"; exit 1; }
	$$(call handoff_copy,$(HANDOFF_SIGNOFF)/$(1)/parasitics/$$*.spef)
else
	$$(call handoff_copy,$(HANDOFF_FLOW_SPEF_$(1)))
endif

# Copy the sign-off's timing and IR reports, held to the files handed off
$(HANDOFF_WORK)/$(1)_reports.done: $(HANDOFF_WORK)/inputs.hash
	$$(call handoff_run,$(1)_reports,$(HANDOFF_PYTHON) flow/handoff/signoff_reports.py $(1) $(HANDOFF_SIGNOFF)/$(1) $(HANDOFF_OUT)/$(1) \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode)=flow/sdc/$(1)_$(mode).sdc --input flow/sdc/$(1)_$(mode).sdc=flow/sdc/$(1)_$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) $(foreach net,$(HANDOFF_NETS),--net $(net)) \
	  $(foreach report,$(HANDOFF_TIMING_REPORTS),--report $(report)) \
	  --input build/$(1)/$(notdir $(HANDOFF_STEM_$(1))).odb=$(HANDOFF_STEM_$(1)).odb \
	  --input build/$(1)/$(notdir $(HANDOFF_STEM_$(1))).gds=$(HANDOFF_STEM_$(1)).gds \
	  $(if $(filter $(TOP),$(1)),--input build/part_views/$(PART).lef=$(HANDOFF_VIEWS)/$(PART).lef) && touch $$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Timing models, one session a mode and corner
# The top reads the partition's model of the same mode and corner, and its
# functional SDC the partition's clock insertion at that corner.
define handoff_liberty
HANDOFF_FILES += $(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).lib

$(HANDOFF_OUT)/$(1)/$(1)_$(2)_$(3).lib: $(HANDOFF_WORK)/inputs.hash $(HANDOFF_SEQ_LIBS) $(HANDOFF_OUT)/$(1)/$(1)_$(3).spef $(4)
	$$(call handoff_run,$(1)_lib_$(2)_$(3),env DESIGN=$(1) MODE=$(2) CORNER=$(3) \
	  LIBS="$(call HANDOFF_LIBS_$(1),$(3)) $(4)" PLATFORM_DIR=$(TOP_PLATFORM) DATABASE=$(HANDOFF_STEM_$(1)).odb \
	  MODE_SDC=flow/sdc/$(1)_$(2).sdc SDC_AS_READ=$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc \
	  SPEF=$(HANDOFF_OUT)/$(1)/$(1)_$(3).spef LIBERTY=$$@ VIEW_DIR=$(HANDOFF_VIEWS) SIGNOFF_ROLE=$(HANDOFF_ROLE_$(3)) \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl && \
	  env DESIGN=$(1) LIBERTY=$$@ REFERENCE=$(filter %_SEQ_$(firstword $(PART_VT))VT_$(3)_nldm_220123.lib,$(HANDOFF_SEQ_LIBS)) \
	  $(HANDOFF_STA) flow/handoff/check_liberty.tcl)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_liberty,$(PART),$(mode),$(corner),))\
  $(eval $(call handoff_liberty,$(TOP),$(mode),$(corner),$(HANDOFF_OUT)/$(PART)/$(PART)_$(mode)_$(corner).lib))))

# The partition's clock insertion that the top's functional SDC reads
$(HANDOFF_OUT)/$(TOP)/$(PART)_clock.tcl: $(HANDOFF_WORK)/inputs.hash
	$(call handoff_copy,$(HANDOFF_VIEWS)/$(PART)_clock.tcl)

# The partition's abstract must be the one that the top was built with
$(HANDOFF_WORK)/$(PART)_lef.checked: $(HANDOFF_OUT)/$(PART)/$(PART).lef
	@cmp $< $(HANDOFF_VIEWS)/$(PART).lef || \
	  { echo "handoff: $< differs from $(HANDOFF_VIEWS)/$(PART).lef, which the top was built with"; exit 1; }
	@touch $@

HANDOFF_FILES += $(HANDOFF_OUT)/$(TOP)/$(PART)_clock.tcl $(HANDOFF_WORK)/$(PART)_lef.checked

$(HANDOFF_OUT)/README.txt: $(HANDOFF_FILES)
	$(call handoff_run,readme,$(HANDOFF_PYTHON) flow/handoff/readme.py $(HANDOFF_OUT) --build $(HANDOFF_BUILD) --signoff $(HANDOFF_SIGNOFF) \
	  --spef $(HANDOFF_SPEF) $(foreach level,$(HANDOFF_LEVELS),--level $(level) --flow-spef $(level)=$(HANDOFF_FLOW_SPEF_$(level))) \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) \
	  --commit "$$(git rev-parse --short HEAD)$$(git status --porcelain flow | grep -q . && echo ', with local changes in flow/')")

# List every file with its hash
$(HANDOFF_OUT)/SHA256SUMS: $(HANDOFF_OUT)/README.txt
	@cd $(HANDOFF_OUT) && find . -type f ! -name SHA256SUMS ! -name '*.partial' ! -path './work/*' | sort | xargs sha256sum > SHA256SUMS.partial
	@mv $(HANDOFF_OUT)/SHA256SUMS.partial $@
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF_OUT)"

handoff: $(HANDOFF_OUT)/SHA256SUMS

# Excerpts of the timing and IR reports for a run record
HANDOFF_EXCERPTS ?= runs/$(RUN)-handoff.rst

handoff-excerpts:
	@test -n "$(RUN)" || { echo "handoff-excerpts: name the run, as in RUN=release-5"; exit 1; }
	@test -f $(HANDOFF_OUT)/SHA256SUMS || { echo "handoff-excerpts: no hand-off in $(HANDOFF_OUT); run make handoff first"; exit 1; }
	$(HANDOFF_PYTHON) flow/handoff/excerpts.py $(HANDOFF_OUT) $(RUN) $(HANDOFF_EXCERPTS) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)) $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)) $(foreach net,$(HANDOFF_NETS),--net $(net)) \
	  --command "make handoff-excerpts RUN=$(RUN)"
