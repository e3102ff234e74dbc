# Project checks of the targets that signoff does not measure

SHELL := /bin/bash

CHECK_BUILD ?= build/checks
CHECK_CPUS  ?= 12-14

# Inputs
# The databases are the ones that each level's sign-off configuration names.
check_signoff_odb = $(shell sed -n 's/^odb *= *"\(.*\)"/\1/p' signoff/$(1).toml 2>/dev/null)
CHECK_PART_DB       ?= $(or $(call check_signoff_odb,sienna_part),build/sienna_part/9_final.odb)
CHECK_TOP_DB        ?= $(or $(call check_signoff_odb,sienna_top),build/sienna_top/8_final.odb)
CHECK_PART_RUN      ?= build/signoff/sienna_part
CHECK_TOP_RUN       ?= build/signoff/sienna_top
CHECK_PART_SCHEDULE ?= flow/scripts/skew_schedule.tcl
CHECK_TOP_SCHEDULE  ?= $(wildcard flow/top/skew_schedule.tcl)
CHECK_BLOCKS        ?= u_part0 u_part1 u_part2 u_part3
CHECK_VIEW_DIR      ?= $(or $(TOP_VIEWS),build/part_views)
CHECK_FOUR_STATE    ?= scripts/four_state_top.toml

# Limits by level
CHECK_PART_HOLD_PCT ?= 10
CHECK_TOP_HOLD_PCT  ?= 8

# Libraries of each corner
# The clock gate's clock arc carries a condition on its enables, under which
# OpenSTA passes no rising edge when an enable is held at 1 by case analysis
# (scan shift). Its registers would go untimed, so the SEQ libraries are read
# from copies without that condition.
CHECK_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
CHECK_LIB_DIR   := $(CHECK_FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_VT        := L R SL
CHECK_MACROS    := fakeram7_64x256 fakeregfile_128x64
check_libs = $(foreach vt,$(CHECK_VT),\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(CHECK_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_LIB_DIR)/$(macro).lib)
check_role = $(if $(filter FF,$(1)),fast,slow)
CHECK_LIBS_ALL := $(call check_libs,SS) $(call check_libs,FF)

CHECK_ODB_PY = taskset -c $(CHECK_CPUS) openroad -no_splash -exit -python
CHECK_STA    = taskset -c $(CHECK_CPUS) sta -no_splash -exit
CHECK_PYTHON = $(or $(PYTHON),python3)
CHECK_TIMING_SCRIPTS := scripts/timing_session.tcl scripts/clock_arrivals.tcl

CHECKS := check-utilization check-insertion check-skew check-schedule check-hold-area \
  check-slvt check-ir check-flat-timing check-four-state

.PHONY: checks $(CHECKS)

# Run one check with its log, and keep its verdict for the summary
define check_run
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(CHECK_BUILD)/$@.verdict
	@echo "== $@"
	@( set -o pipefail; { $(1); } 2>&1 | tee $(CHECK_BUILD)/$@.log ) \
	  && echo PASS > $(CHECK_BUILD)/$@.verdict \
	  || { echo FAIL > $(CHECK_BUILD)/$@.verdict; exit 1; }
endef

# Run every check, then list the verdicts
checks:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(foreach name,$(CHECKS),$(CHECK_BUILD)/$(name).verdict)
	@$(MAKE) --no-print-directory -k $(CHECKS); status=$$?; \
	  echo "checks:"; \
	  for name in $(CHECKS); do \
	    verdict=$$(cat $(CHECK_BUILD)/$$name.verdict 2>/dev/null || echo "FAIL, its inputs could not be made"); \
	    echo "  $$name: $$verdict"; \
	    case $$verdict in PASS) ;; *) status=1 ;; esac; \
	  done; \
	  exit $$status

# SEQ libraries without the clock gate's arc condition
CHECK_SEQ_LIBS := $(filter $(CHECK_BUILD)/liberty/%,$(CHECK_LIBS_ALL))
$(CHECK_SEQ_LIBS): $(CHECK_BUILD)/liberty/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@.partial
	@if cmp -s $< $@.partial; then echo "no clock gate condition found in $<"; rm $@.partial; exit 1; fi
	mv $@.partial $@

# Timing sessions of one corner
# The partition alone gives its clock arrivals. The flat top with the four
# partitions gives the slack of each mode and the arrivals across the levels.
check_flat_env = CHECK_CORNER=$(1) CHECK_ROLE=$(call check_role,$(1)) CHECK_TOP=sienna_top \
  CHECK_LIBS="$(call check_libs,$(1))" CHECK_MACROS="$(CHECK_MACROS)" \
  CHECK_NETLISTS="$(CHECK_TOP_RUN)/layout/final.v $(CHECK_PART_RUN)/layout/final.v" \
  CHECK_SPEF=$(CHECK_TOP_RUN)/parasitics/$(1).spef CHECK_BLOCK_SPEF=$(CHECK_PART_RUN)/parasitics/$(1).spef \
  CHECK_BLOCK_INSTANCES="$(CHECK_BLOCKS)"

define check_corner_rules
$(CHECK_BUILD)/part_func_$(1).arrivals: $(CHECK_TIMING_SCRIPTS) $(CHECK_PART_RUN)/layout/final.v \
    $(CHECK_PART_RUN)/parasitics/$(1).spef flow/sdc/sienna_part_func.sdc $(CHECK_PART_SCHEDULE) $(CHECK_LIBS_ALL)
	@mkdir -p $(CHECK_BUILD)
	env CHECK_MODE=func CHECK_CORNER=$(1) CHECK_ROLE=$(call check_role,$(1)) CHECK_TOP=sienna_part \
	  CHECK_SDC=flow/sdc/sienna_part_func.sdc CHECK_LIBS="$(call check_libs,$(1))" CHECK_MACROS="$(CHECK_MACROS)" \
	  CHECK_NETLISTS=$(CHECK_PART_RUN)/layout/final.v CHECK_SPEF=$(CHECK_PART_RUN)/parasitics/$(1).spef \
	  CHECK_TOP_SCHEDULE=$(CHECK_PART_SCHEDULE) CHECK_ARRIVALS=$$@ \
	  $(CHECK_STA) scripts/timing_session.tcl > $(CHECK_BUILD)/part_func_$(1).log 2>&1 \
	  || { tail -n 20 $(CHECK_BUILD)/part_func_$(1).log; exit 1; }

$(CHECK_BUILD)/flat_func_$(1).slack $(CHECK_BUILD)/flat_func_$(1).arrivals &: $(CHECK_TIMING_SCRIPTS) \
    $(CHECK_TOP_RUN)/layout/final.v $(CHECK_PART_RUN)/layout/final.v $(CHECK_TOP_RUN)/parasitics/$(1).spef \
    $(CHECK_PART_RUN)/parasitics/$(1).spef flow/sdc/sienna_top_func.sdc flow/sdc/sienna_top_flat.sdc \
    $(CHECK_PART_SCHEDULE) $(CHECK_TOP_SCHEDULE) \
    $(CHECK_LIBS_ALL)
	@mkdir -p $(CHECK_BUILD)
	env $(call check_flat_env,$(1)) CHECK_MODE=func CHECK_SDC=flow/sdc/sienna_top_func.sdc \
	  CHECK_FLAT_SDC=flow/sdc/sienna_top_flat.sdc \
	  CHECK_TOP_SCHEDULE=$(CHECK_TOP_SCHEDULE) CHECK_SCHEDULE_VIEW_DIR=$(CHECK_VIEW_DIR) \
	  CHECK_BLOCK_SCHEDULE=$(CHECK_PART_SCHEDULE) CHECK_BLOCK_CLOCK_PORTS=mrg_clk \
	  CHECK_SLACK=$(CHECK_BUILD)/flat_func_$(1).slack CHECK_ARRIVALS=$(CHECK_BUILD)/flat_func_$(1).arrivals \
	  $(CHECK_STA) scripts/timing_session.tcl > $(CHECK_BUILD)/flat_func_$(1).log 2>&1 \
	  || { tail -n 20 $(CHECK_BUILD)/flat_func_$(1).log; exit 1; }

$(CHECK_BUILD)/flat_shift_$(1).slack: $(CHECK_TIMING_SCRIPTS) \
    $(CHECK_TOP_RUN)/layout/final.v $(CHECK_PART_RUN)/layout/final.v $(CHECK_TOP_RUN)/parasitics/$(1).spef \
    $(CHECK_PART_RUN)/parasitics/$(1).spef flow/sdc/sienna_top_shift.sdc flow/sdc/sienna_top_flat_shift.sdc \
    $(CHECK_LIBS_ALL)
	@mkdir -p $(CHECK_BUILD)
	env $(call check_flat_env,$(1)) CHECK_MODE=shift CHECK_SDC=flow/sdc/sienna_top_shift.sdc \
	  CHECK_FLAT_SDC=flow/sdc/sienna_top_flat_shift.sdc CHECK_SLACK=$$@ \
	  $(CHECK_STA) scripts/timing_session.tcl > $(CHECK_BUILD)/flat_shift_$(1).log 2>&1 \
	  || { tail -n 20 $(CHECK_BUILD)/flat_shift_$(1).log; exit 1; }
endef
$(foreach corner,SS FF,$(eval $(call check_corner_rules,$(corner))))

CHECK_ARRIVALS := --part $(CHECK_BUILD)/part_func_SS.arrivals $(CHECK_BUILD)/part_func_FF.arrivals \
  --flat $(CHECK_BUILD)/flat_func_SS.arrivals $(CHECK_BUILD)/flat_func_FF.arrivals
CHECK_ARRIVAL_FILES := $(filter-out --%,$(CHECK_ARRIVALS))

# Utilization of the final partition
check-utilization:
	$(call check_run,$(CHECK_ODB_PY) scripts/utilization.py $(CHECK_PART_DB))

# Clock insertion, skew and scheduled offsets on extracted parasitics
check-insertion: $(CHECK_ARRIVAL_FILES)
	$(call check_run,$(CHECK_PYTHON) scripts/clock_targets.py insertion $(CHECK_ARRIVALS))

check-skew: $(CHECK_ARRIVAL_FILES)
	$(call check_run,$(CHECK_PYTHON) scripts/clock_targets.py skew $(CHECK_ARRIVALS))

check-schedule: $(CHECK_ARRIVAL_FILES)
	$(call check_run,$(CHECK_PYTHON) scripts/clock_targets.py schedule $(CHECK_ARRIVALS))

# Hold-buffer area and SLVT share of both levels
check-hold-area:
	$(call check_run,status=0; \
	  $(CHECK_ODB_PY) scripts/hold_area.py $(CHECK_PART_HOLD_PCT) $(CHECK_PART_DB) || status=1; \
	  $(CHECK_ODB_PY) scripts/hold_area.py $(CHECK_TOP_HOLD_PCT) $(CHECK_TOP_DB) || status=1; \
	  exit $$status)

check-slvt:
	$(call check_run,status=0; \
	  $(CHECK_ODB_PY) scripts/slvt_share.py $(CHECK_PART_DB) || status=1; \
	  $(CHECK_ODB_PY) scripts/slvt_share.py $(CHECK_TOP_DB) || status=1; \
	  exit $$status)

# Static IR drop of the two levels together
check-ir:
	$(call check_run,$(CHECK_PYTHON) scripts/ir_sum.py $(CHECK_PART_RUN)/report.json $(CHECK_TOP_RUN)/report.json)

# Flat setup and hold in every mode and corner
check-flat-timing: $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECK_BUILD)/flat_$(mode)_$(corner).slack))
	$(call check_run,$(CHECK_PYTHON) scripts/flat_timing.py $^)

# Four-state simulation of the top after reset
check-four-state:
	$(call check_run,$(CHECK_PYTHON) scripts/four_state.py $(CHECK_FOUR_STATE) $(CHECK_BUILD)/four_state)
