# Layout stages after placement: clock tree, global and detailed routing, finishing
# Each stage restarts from the checkpoint of the stage before it and reruns
# when the hash of its inputs changes, like the stages before it.

.PHONY: cts grt route eco final clock-report handoff signoff signoff-inputs signoff-command signoff-clock-report signoff-handoff

# A stage's hash takes these settings by value and the scripts by content,
# so a change elsewhere in the makefiles reruns nothing.
BACKEND_FILES  = flow/scenes.tcl flow/timing_report.tcl $(wildcard $(SDC_DIR)/*.sdc)
BACKEND_VARS   = $(call stage_settings,DESIGN_NAME PLATFORM_DIR SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES \
                   MACRO_LIB_FILES DONT_USE_CELLS SIGNAL_LAYERS CLOCK_LAYERS CLOCK_SPINE_LAYERS SDC_MODES OPENROAD_THREADS \
                   REPAIR_SCENES HOLD_SCENES REPAIR_SETUP_MARGIN_PS REPAIR_HOLD_MARGIN_PS)

# The clock spine's own layers, given at the end of global routing
export CLOCK_SPINE_LAYERS := M6-M7

# Repair scenes and margins
# Setup repair sees func_25g at the slow corner and scan_shift at both, the
# slow one for scan_en's half-cycle paths to the falling-edge flops. Hold at the fast corner comes from func_12g5, which has the same tree
# and the same hold paths as func_25g: with two corners of one mode loaded,
# the forwarded clocks take the slow corner's latency against the fast
# corner's data. The clock tree stage also repairs hold in func_25g at the
# fast corner in a session of its own. Every mode is reported at both corners.
export REPAIR_SCENES          := scan_shift:slow scan_shift:fast func_25g:slow func_12g5:fast
export HOLD_SCENES            := func_25g:fast
export REPAIR_SETUP_MARGIN_PS := 10
export REPAIR_HOLD_MARGIN_PS  := 10
REPORT_CORNERS                := slow fast

# Slack of every mode, one corner a session
timing_reports = for corner in $(REPORT_CORNERS); do \
	  REPORT_STAGE=$(1) REPORT_CORNER=$$corner $(OPENROAD_RUN) -log $(BUILD_DIR)/$(1)/timing.$$corner.log \
	    flow/timing_report.tcl > /dev/null || exit 1; \
	done

# Clock tree, scan chains in leaf order, then repair with propagated clocks
# The repair runs in a session of its own, because the constraints can be
# read only once in a session once input delays have reference pins.
CTS_DIR   := $(BUILD_DIR)/cts
CTS_VARS   = $(call stage_settings,SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_SYNC_FIRST)
CTS_HASH   = $(shell { echo '$(BACKEND_VARS) $(CTS_VARS)'; cat $(PLACE_DIR)/$(DESIGN_NAME).odb $(BACKEND_FILES) flow/cts.tcl flow/clock_side_nets.tcl flow/scan_reorder.tcl flow/cts_repair.tcl; } | sha256sum | cut -d' ' -f1)

$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/$(DESIGN_NAME).odb FORCE
	@mkdir -p $(@D)
	@echo $(CTS_HASH) | cmp -s - $@ || echo $(CTS_HASH) > $@

$(CTS_DIR)/$(DESIGN_NAME).odb: $(CTS_DIR)/inputs.sha256
	$(OPENROAD_RUN) -log $(CTS_DIR)/tree.log flow/cts.tcl
	$(OPENROAD_RUN) -log $(CTS_DIR)/scan_reorder.log flow/scan_reorder.tcl
	REPAIR_INPUT=$(DESIGN_NAME).scan REPAIR_HOLD_ONLY=0 STAGE_SCENES="$(REPAIR_SCENES)" \
	  $(OPENROAD_RUN) -log $(CTS_DIR)/repair_setup.log flow/cts_repair.tcl
	REPAIR_INPUT=$(DESIGN_NAME) REPAIR_HOLD_ONLY=1 STAGE_SCENES="$(HOLD_SCENES)" \
	  $(OPENROAD_RUN) -log $(CTS_DIR)/repair_hold.log flow/cts_repair.tcl
	@$(call timing_reports,cts)

cts: $(CTS_DIR)/$(DESIGN_NAME).odb

# Global routing and repair on its parasitics
GRT_DIR   := $(BUILD_DIR)/grt
GRT_HASH   = $(shell { echo '$(BACKEND_VARS)'; cat $(CTS_DIR)/$(DESIGN_NAME).odb $(BACKEND_FILES) flow/grt.tcl; } | sha256sum | cut -d' ' -f1)

$(GRT_DIR)/inputs.sha256: $(CTS_DIR)/$(DESIGN_NAME).odb FORCE
	@mkdir -p $(@D)
	@echo $(GRT_HASH) | cmp -s - $@ || echo $(GRT_HASH) > $@

$(GRT_DIR)/$(DESIGN_NAME).odb: $(GRT_DIR)/inputs.sha256
	$(OPENROAD_RUN) -log $(GRT_DIR)/grt.log flow/grt.tcl
	@$(call timing_reports,grt)

grt: $(GRT_DIR)/$(DESIGN_NAME).odb

# Detailed routing
# The router's result depends on its thread count, so the count is pinned.
export ROUTE_THREADS := 8
ROUTE_DIR := $(BUILD_DIR)/route
ROUTE_HASH = $(shell { echo '$(BACKEND_VARS) ROUTE_THREADS=$(ROUTE_THREADS)'; cat $(GRT_DIR)/$(DESIGN_NAME).odb $(BACKEND_FILES) flow/route.tcl; } | sha256sum | cut -d' ' -f1)

$(ROUTE_DIR)/inputs.sha256: $(GRT_DIR)/$(DESIGN_NAME).odb FORCE
	@mkdir -p $(@D)
	@echo $(ROUTE_HASH) | cmp -s - $@ || echo $(ROUTE_HASH) > $@

$(ROUTE_DIR)/$(DESIGN_NAME).odb: $(ROUTE_DIR)/inputs.sha256
	$(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(ROUTE_DIR)/route.log flow/route.tcl

route: $(ROUTE_DIR)/$(DESIGN_NAME).odb

# Timing ECO on the routed database
# Rounds of repair, slew, setup and hold at the slow corner, then hold at the
# fast one, each routing again only the nets it changed, until every mode meets
# timing at each corner that sign-off times. A round that leaves as many
# violating endpoints as the one before stops the stage.
# Each session loads one corner: with the slow and fast corners loaded
# together, the setup repair saw a 48 ps miss at syn_data[22] that no
# single-corner timing shows, and spent 150 cell changes on it. Setup in
# scan_shift is repaired too, for scan_en's half-cycle paths.
export ECO_ROUNDS          := 3
export ECO_SETUP_SCENES    := func_25g:slow scan_shift:slow
export ECO_HOLD_SCENES     := scan_shift:fast func_25g:fast
export ECO_CORNERS         := slow typical fast
export ECO_SETUP_MARGIN_PS := $(REPAIR_SETUP_MARGIN_PS)
export ECO_HOLD_MARGIN_PS  := $(REPAIR_HOLD_MARGIN_PS)
# Electrical repair (flow/eco_electrical.tcl): at the slow corner, where
# route 6's clock-pin slews ran about 3% above the typical corner's, clock
# pins over 54 ps are mended against sign-off's 60 ps at the typical corner.
# The fast corner is repaired too: release 1.1's first build left eight
# scan_en pins of the bank channels at up to 326.8 ps of slew there against
# 320 ps, over no limit at the slow corner, and no round repaired them.
export ECO_ELECTRICAL_SCENES   := func_25g:slow func_25g:fast
export ECO_CLOCK_SLEW_PS       := 54
export ECO_CLOCK_SLEW_LIMIT_PS := 60
export ECO_CLOCK_BUFFER        := BUFx12f_ASAP7_75t_SL
export ECO_SLEW_MARGIN         := 60
# Clock trim ahead of the first round (flow/eco_clock.tcl): sinks later than
# 345 ps in func_25g at the slow corner, against the specification's 350 ps
export ECO_CLOCK_SCENE         := func_25g:slow
export ECO_CLOCK_INSERTION_PS  := 345
ECO_DIR   := $(BUILD_DIR)/eco

# Sequential views of the ECO
# OpenSTA reads the when condition of the kit's ICG clock arcs as closed once
# scan_en is held at 1. In scan_shift no rising edge then passed the clock
# mux's scan gate, so the ECO left every core register untimed and counted
# the forwarded clocks' output hold from the aclk-side registers alone. The
# ECO reads copies of the SEQ views without the condition on those arcs, as
# sign-off does.
ECO_LIB_DIR   := $(ECO_DIR)/liberty
ECO_LIB_EDIT  := /timing_type : combinational_fall;/{n;s/^\(\s*\)when : "(ENA) + (!ENA \* SE)";/\1/}
eco_libs       = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(ECO_LIB_DIR)/$(notdir $(lib)),$(lib)))
ECO_LIB_FILES := $(filter $(ECO_LIB_DIR)/%,$(call eco_libs,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYP_LIB_FILES)))

$(ECO_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '$(ECO_LIB_EDIT)' $< > $@
	@! cmp -s $< $@ || { echo "eco: no ICG clock arc condition found in $<"; rm -f $@; exit 1; }

ECO_FILES := flow/eco.tcl flow/eco_repair.tcl flow/eco_timing.tcl flow/eco_checks.tcl flow/eco_electrical.tcl flow/eco_clock.tcl
ECO_HASH   = $(shell { echo '$(BACKEND_VARS) ROUTE_THREADS=$(ROUTE_THREADS) $(call stage_settings,ECO_ROUNDS ECO_CORNERS ECO_SETUP_SCENES ECO_HOLD_SCENES ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS \
               ECO_ELECTRICAL_SCENES ECO_CLOCK_SLEW_PS ECO_CLOCK_SLEW_LIMIT_PS ECO_CLOCK_BUFFER ECO_SLEW_MARGIN ECO_CLOCK_SCENE ECO_CLOCK_INSERTION_PS ECO_LIB_EDIT)'; \
               cat $(ROUTE_DIR)/$(DESIGN_NAME).odb $(BACKEND_FILES) $(ECO_FILES); } | sha256sum | cut -d' ' -f1)

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(DESIGN_NAME).odb FORCE
	@mkdir -p $(@D)
	@echo $(ECO_HASH) | cmp -s - $@ || echo $(ECO_HASH) > $@

$(ECO_DIR)/$(DESIGN_NAME).odb: $(ECO_DIR)/inputs.sha256 $(ECO_LIB_FILES)
	SLOW_LIB_FILES="$(call eco_libs,$(SLOW_LIB_FILES))" FAST_LIB_FILES="$(call eco_libs,$(FAST_LIB_FILES))" \
	  TYP_LIB_FILES="$(call eco_libs,$(TYP_LIB_FILES))" \
	  ECO_INPUT=$(ROUTE_DIR)/$(DESIGN_NAME).odb ECO_OUTPUT=$@ ECO_OPENROAD=$(OPENROAD) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(ECO_DIR)/eco.log flow/eco.tcl

eco: $(ECO_DIR)/$(DESIGN_NAME).odb

# Fill, checks, netlist, parasitics, GDS and picture
FINAL_DIR  := $(BUILD_DIR)/final
FINAL_HASH  = $(shell { echo '$(BACKEND_VARS)'; cat $(ECO_DIR)/$(DESIGN_NAME).odb $(BACKEND_FILES) flow/finish.tcl flow/stream.py \
                flow/picture.py flow/unit_picture.py flow/size_report.py; } | sha256sum | cut -d' ' -f1)
STREAM_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/$(DESIGN_NAME).odb FORCE
	@mkdir -p $(@D)
	@echo $(FINAL_HASH) | cmp -s - $@ || echo $(FINAL_HASH) > $@

$(FINAL_DIR)/$(DESIGN_NAME).odb: $(FINAL_DIR)/inputs.sha256
	$(OPENROAD_RUN) -log $(FINAL_DIR)/finish.log flow/finish.tcl
	$(PYTHON_EXE) flow/stream.py $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).gds \
	  $(STREAM_TECH) $(DESIGN_NAME) $(PICTURE_LEFS) $(GDS_FILES)
	$(PYTHON_EXE) flow/picture.py $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).png 1200 $(PICTURE_LEFS)
	$(PYTHON_EXE) flow/unit_picture.py $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v \
	  $(FINAL_DIR)/units.png 800 $(PICTURE_LEFS) > $(FINAL_DIR)/units.txt
	python3 flow/size_report.py $(SYNTH_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME).v > $(FINAL_DIR)/size.txt

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb

final: $(FINAL_DIR)/$(DESIGN_NAME).odb

# core_clk skew and insertion, port registers and forwarded clocks against
# the register mean, one corner a session
# CLOCK_ODB and CLOCK_SPEF name another database, and CLOCK_SKEW_PS,
# CLOCK_INSERTION_PS, PORT_OFFSET_PS and FORWARDED_CLOCK_PS set the limits.
CLOCK_ODB     ?= $(FINAL_DIR)/$(DESIGN_NAME).odb
CLOCK_SPEF    ?= $(if $(filter $(FINAL_DIR)/%,$(CLOCK_ODB)),$(FINAL_DIR)/$(DESIGN_NAME).spef)
CLOCK_CORNERS ?= slow typical fast

CLOCK_DIR     := $(BUILD_DIR)/clock_report

clock-report: $(filter $(FINAL_DIR)/%,$(CLOCK_ODB))
	@mkdir -p $(CLOCK_DIR); status=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_DIR)/$$corner.log; \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    $(OPENROAD_RUN) flow/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  grep -q '^PASS ' $$log || { echo "FAIL $$corner: no figure measured (see $$log)"; status=1; }; \
	done; exit $$status

# Hand-off views: abstract, netlists, constraints of every mode, a timing
# model for each functional mode and corner, parasitics and GDS
HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODELS  := func_25g func_12g5
HANDOFF_STA     ?= sta

# One session a view, its messages in a log that is shown when it fails
handoff_view = $(1) $(OPENROAD_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$(2).log 2>&1 || \
	  { tail -n 5 $(HANDOFF_DIR)/$(2).log; exit 1; }

# Each view is then read back as the chip reads it, one session a view.
# Every check runs, and a view that does not load fails the target. The
# constraints are read by OpenSTA with an empty environment, from a folder
# of their own, so that no file of the repository and no variable of the
# flow can stand in for them.
handoff_check = $(1) > $(HANDOFF_CHECKS)/$(2).log 2>&1; code=$$?; \
	  grep -hE '^(PASS|FAIL) ' $(HANDOFF_CHECKS)/$(2).log; \
	  grep -qE '^PASS ' $(HANDOFF_CHECKS)/$(2).log && [ $$code = 0 ] || \
	  { echo "FAIL $(2): see $(HANDOFF_CHECKS)/$(2).log"; false; }
SDC_CHECK_ENV   = env -i PATH=$$PATH HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	  HANDOFF_LIBS="$(SLOW_LIB_FILES) $(MACRO_LIB_FILES)" DESIGN_NAME=$(DESIGN_NAME)

handoff: $(FINAL_DIR)/$(DESIGN_NAME).odb
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_CHECKS)
	$(call handoff_view,HANDOFF_VIEW=lef,lef)
	$(call handoff_view,HANDOFF_VIEW=netlist,netlist)
	for mode in $(SDC_MODES); do \
	  $(call handoff_view,HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode,$$mode); \
	done
	for mode in $(HANDOFF_MODELS); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_view,HANDOFF_VIEW=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner,$$mode.$$corner); \
	done; done
	cp $(FINAL_DIR)/$(DESIGN_NAME).spef $(FINAL_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/
	cp $(CTS_DIR)/chains.txt $(HANDOFF_DIR)/$(DESIGN_NAME).chains.txt
	@status=0; \
	for mode in $(HANDOFF_MODELS); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_check,HANDOFF_CHECK=abstract HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(OPENROAD_RUN) flow/handoff_check.tcl,abstract.$$mode.$$corner) || status=1; \
	done; done; \
	$(call handoff_check,HANDOFF_CHECK=netlist $(OPENROAD_RUN) flow/handoff_check.tcl,netlist) || status=1; \
	for mode in $(SDC_MODES); do \
	  $(call handoff_check,(cd $(HANDOFF_CHECKS) && $(SDC_CHECK_ENV) $(HANDOFF_STA) -no_splash -threads 1 \
	    -exit $(abspath flow/handoff_sdc_check.tcl)),sdc.$$mode) || status=1; \
	done; \
	$(call handoff_check,$(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF_DIR)/$(DESIGN_NAME).gds \
	  $(DESIGN_NAME) $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(STREAM_TECH),gds) || status=1; \
	exit $$status

# Sign-off: the flow from a clean build to GDS, the sign-off command, and the
# project's own checks on the final database. The parts are independent
# targets, so make -j runs them side by side. Every part runs, and the target
# fails if any part failed.
SIGNOFF_DIR   := build/signoff
FINAL_CHECKS  := check-xreset check-rate-switch check-scan-shift check-vt-share check-idle-power
SIGNOFF_PARTS := command clock-report handoff $(FINAL_CHECKS)
FINAL_INPUTS  := ODB=$(FINAL_DIR)/$(DESIGN_NAME).odb SPEF=$(FINAL_DIR)/$(DESIGN_NAME).spef

# The netlist and SDF that the simulations share, written once
signoff-inputs: final
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) $(FINAL_INPUTS) build/checks/netlist/$(DESIGN_NAME).v build/checks/netlist/slow.sdf build/checks/netlist/fast.sdf

signoff-command: final
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$(DESIGN_NAME).toml --out $(SIGNOFF_DIR)/command > $(SIGNOFF_DIR)/command.log 2>&1; \
	  echo $$? > $(SIGNOFF_DIR)/command.rc

signoff-handoff: final
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) handoff > $(SIGNOFF_DIR)/handoff.log 2>&1; echo $$? > $(SIGNOFF_DIR)/handoff.rc

signoff-clock-report: final
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) clock-report > $(SIGNOFF_DIR)/clock-report.log 2>&1; echo $$? > $(SIGNOFF_DIR)/clock-report.rc

.PHONY: $(addprefix signoff-,$(FINAL_CHECKS))
$(addprefix signoff-,$(FINAL_CHECKS)): signoff-%: signoff-inputs
	$(MAKE) $* $(FINAL_INPUTS) > $(SIGNOFF_DIR)/$*.log 2>&1; echo $$? > $(SIGNOFF_DIR)/$*.rc

signoff: $(addprefix signoff-,$(SIGNOFF_PARTS))
	@status=0; for part in $(SIGNOFF_PARTS); do \
	  if [ "$$(cat $(SIGNOFF_DIR)/$$part.rc 2>/dev/null)" = 0 ]; then echo "PASS $$part"; \
	  else echo "FAIL $$part (see $(SIGNOFF_DIR)/$$part.log)"; status=1; fi; \
	done; \
	tail -n 1 $(SIGNOFF_DIR)/command.log; exit $$status
