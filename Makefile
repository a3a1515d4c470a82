# ============================================================================
# Makefile
# Yalu-SEG flow from technology set-up to finished layout
# ============================================================================
#
# A stage runs again only when the sha256 of its inputs changes: each stage
# has a stamp under build/<design>/stamps that is rewritten only then, and
# the stage's database depends on that stamp, never on the inputs' dates.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN      := yalu_seg
BUILD       ?= build
THREADS     ?= 4
# Layer RC of the wire estimates, extracted on this block's routed layout
# (make layer-rc writes it)
LAYER_RC    ?= flow/yalu_seg/layer_rc.tcl
EXPLORATORY ?=

# The ECO stage repairs timing and electrical limits on extraction between
# routing and finish. ECO=0 finishes the routed database as it is.
ECO         ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),eco,route)

TECH        := $(BUILD)/tech
BLOCK       := $(BUILD)/$(DESIGN)
STAMPS      := $(BLOCK)/stamps
LOGS        := $(BLOCK)/logs
NETLIST     := $(BLOCK)/synth/$(DESIGN).v

export FLOW_BUILD  := $(BUILD)
export LAYER_RC
export EXPLORATORY
export FINISH_FROM

OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS       := yosys -c

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
SETUP       := flow/yalu_seg/setup.tcl
SDC         := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
LIBRARY     := $(wildcard flow/lib/*.tcl)
BLOCK_TCL   := $(wildcard flow/yalu_seg/*.tcl)
RTL_FILES   ?= rtl/yalu_pkg.sv $(filter-out rtl/yalu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT         := $(PDK_ROOT)/ihp-sg13g2
MACROS      := $(shell sed -n '/^set design(macros)/,/^}/p' $(SETUP) | grep -o 'RM_[A-Za-z0-9_]*')
KIT_VIEWS   := $(wildcard $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
                          $(PLATFORM)/lib/sg13g2_stdcell_*_1p*V_*C.lib \
                          $(KIT)/libs.tech/librelane/sg13g2_stdcell/tracks.info \
                          $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef $(PLATFORM)/lib/$(macro)_*.lib \
                              $(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef $(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_*.lib))

TECH_OUT    := $(TECH)/tech.tcl $(LAYER_RC)
LAYOUT_IN   := $(TECH_OUT) $(SETUP) $(LIBRARY) $(BLOCK_TCL) $(SDC)

# Hash of the files in $(1) and the settings in $(2); the stamp is rewritten
# only when the hash differs from the one it holds.
define stamp
	@mkdir -p $(@D)
	@hash=$$({ sha256sum $(1) && echo '$(2)'; } | sha256sum | cut -d' ' -f1); \
	if [[ ! -f $@ || "$$(cat $@)" != "$$hash" ]]; then \
	    echo "$$hash" > $@; echo "stamp: $(notdir $(basename $@)) inputs changed"; \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: all tech synth floorplan place gpl cts route eco finish clean-block FORCE

all: finish handoff
tech: $(TECH)/tech.tcl
synth: $(BLOCK)/synth.odb
floorplan: $(BLOCK)/floorplan.odb
place: $(BLOCK)/place.odb
cts: $(BLOCK)/cts.odb
route: $(BLOCK)/route.odb
eco: $(BLOCK)/eco.odb
finish: $(BLOCK)/finish.odb

# Technology
$(STAMPS)/tech.sha256: FORCE
	$(call stamp,flow/tech/make_tech.tcl $(SETUP) $(KIT_VIEWS),$(PLATFORM) $(KIT))

$(TECH)/tech.tcl $(TECH)/layer_rc.tcl &: $(STAMPS)/tech.sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/tech/make_tech.tcl 2>&1 | tee $(LOGS)/tech.log

# Synthesis
$(STAMPS)/synth.sha256: $(TECH)/tech.tcl FORCE
	$(call stamp,flow/synth.tcl $(SETUP) $(TECH)/tech.tcl constraints/$(DESIGN)_func.sdc $(RTL_FILES),$(RTL_FILES))

$(NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	$(YOSYS) flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; false; }
	@grep '^synth:' $(LOGS)/synth.log

$(STAMPS)/link.sha256: $(NETLIST) $(TECH_OUT) FORCE
	$(call stamp,flow/stages/synth.tcl $(NETLIST) $(LAYOUT_IN),)

$(BLOCK)/synth.odb: $(STAMPS)/link.sha256
	$(OPENROAD) flow/stages/synth.tcl 2>&1 | tee $(LOGS)/link.log

# Layout stages: each takes the database of the stage before
define layout_stage
$(STAMPS)/$(1).sha256: $(BLOCK)/$(2).odb $(TECH_OUT) FORCE
	$$(call stamp,flow/stages/$(1).tcl $(BLOCK)/$(2).odb $(LAYOUT_IN),$(3))

$(BLOCK)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/stages/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,place,floorplan))
$(eval $(call layout_stage,cts,place))
$(eval $(call layout_stage,route,cts,finish from $(FINISH_FROM)))
$(eval $(call layout_stage,eco,route))
$(eval $(call layout_stage,finish,$(FINISH_FROM)))

# Global placement alone, where CI stops
$(BLOCK)/gpl.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	FLOW_STOP_AFTER=gpl $(OPENROAD) flow/stages/place.tcl 2>&1 | tee $(LOGS)/gpl.log

gpl: $(BLOCK)/gpl.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: gds-antenna gds-antenna-cases check-floorplan cases ci signoff scan-sim four-state clock-report reset-paths rc-correlation layer-rc integration-tables port-paths power-parts

CHECK_DB ?= $(BLOCK)/gpl.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit tests/check_floorplan.tcl
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit tests/check_floorplan_fails.tcl

# Scan shift through every chain of the final netlist, then faulty copies
SCAN_NETLIST ?= $(BLOCK)/final.v

scan-sim:
	python3 tests/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --work $(BLOCK)/scan_shift --threads $(THREADS)
	python3 tests/scan_shift/broken_chain.py --netlist $(SCAN_NETLIST) --work $(BLOCK)/broken_chain --threads $(THREADS)

# Four-state RTL run from reset, then a copy with a reset left out
four-state:
	python3 tests/four_state/four_state.py --work $(BLOCK)/four_state
	python3 tests/four_state/missing_reset.py --work $(BLOCK)/missing_reset

# Clock insertion, skew and slew by clock and gated branch, and the arrival
# of the port registers, on a database with a tree. CLOCK_SPEF names a
# sign-off output folder whose SPEF is read when it timed the same database.
CLOCK_DB     ?= $(BLOCK)/cts.odb
CLOCK_CORNER ?= slow
CLOCK_SPEF   ?=

clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_SPEF=$(CLOCK_SPEF) timeout 3600 \
	    openroad -no_init -no_splash -threads 2 -exit flow/reports/clock_report.tcl
	CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_SPEF=$(CLOCK_SPEF) timeout 3600 \
	    openroad -no_init -no_splash -threads 2 -exit tests/clock_report_fails.tcl

# Timed paths from the core reset synchronizer to the map SRAM pins
RESET_DB ?= $(BLOCK)/place.odb

reset-paths:
	RESET_DB=$(RESET_DB) timeout 3600 openroad -no_init -no_splash -exit flow/reports/reset_paths.tcl
	RESET_DB=$(RESET_DB) timeout 3600 openroad -no_init -no_splash -exit tests/reset_paths_fails.tcl

# Layer RC table from extraction of the routed block. The correlation's
# verdict does not stop it, but a table that was not written does.
RC_RUN    ?= an unnamed run
RC_COMMIT ?= $(shell git rev-parse --short HEAD)

layer-rc:
	rm -f $(BLOCK)/reports/rc_correlation/layer_rc.tcl
	-RC_RUN='$(RC_RUN)' RC_COMMIT='$(RC_COMMIT)' THREADS=$(THREADS) timeout 7200 \
	    openroad -no_init -no_splash -exit flow/reports/rc_correlation.tcl
	test -s $(BLOCK)/reports/rc_correlation/layer_rc.tcl
	cp $(BLOCK)/reports/rc_correlation/layer_rc.tcl flow/yalu_seg/layer_rc.tcl

# Layer RC and setup slack at global route against extraction, then the
# failure test, which runs whatever the correlation's verdict (it stopped
# after the first command's failure until r13, and went unseen)
rc-correlation:
	status=0; \
	THREADS=$(THREADS) timeout 7200 openroad -no_init -no_splash -exit flow/reports/rc_correlation.tcl || status=1; \
	THREADS=$(THREADS) timeout 14400 openroad -no_init -no_splash -exit tests/rc_correlation_fails.tcl || status=1; \
	exit $$status

# Strict antenna check of the final GDS, with the metal and gates inside the
# macros, each gate named from the final database; then the check on its
# cases, which must fail the bad ones. The deck takes over half an hour.
ANTENNA_GDS ?= $(BLOCK)/final.gds
ANTENNA_ODB ?= $(BLOCK)/final.odb

gds-antenna:
	status=0; \
	python3 flow/reports/gds_antenna.py --gds $(ANTENNA_GDS) --top $(DESIGN) --odb $(ANTENNA_ODB) \
	    --work $(BLOCK)/gds_antenna --threads $(THREADS) --timeout 9000 || status=1; \
	$(MAKE) gds-antenna-cases || status=1; \
	exit $$status

gds-antenna-cases:
	tests/gds_antenna_fails.sh $(BUILD)/gds_antenna_cases

# Worst port paths of the integration notes from sign-off's endpoint slacks
port-paths:
	status=0; \
	FLOW_BUILD=$(BUILD) python3 flow/reports/port_paths.py $(BUILD)/signoff/$(DESIGN) --out $(BLOCK)/reports/port_paths.rst || status=1; \
	FLOW_BUILD=$(BUILD) tests/port_paths_fails.sh $(BUILD)/signoff/$(DESIGN) || status=1; \
	exit $$status

# Power by part for the integration notes from sign-off's instance power
power-parts:
	status=0; \
	FLOW_BUILD=$(BUILD) python3 flow/reports/power_parts.py $(BUILD)/signoff/$(DESIGN) --out $(BLOCK)/reports/power_parts.rst || status=1; \
	FLOW_BUILD=$(BUILD) tests/power_parts_fails.sh $(BUILD)/signoff/$(DESIGN) || status=1; \
	exit $$status

# Tables of the integration notes from the final database
INTEGRATION_RUN ?=

integration-tables:
	INTEGRATION_RUN='$(INTEGRATION_RUN)' timeout 3600 $(OPENROAD) flow/reports/integration_tables.tcl

cases:
	python3 model/gen_cases.py

ci:
	THREADS=$(THREADS) tests/run_ci.sh

# Whole sign-off: every stage to the hand-off views, the command, then the
# project's own checks. A missed stage margin does not stop the stages here,
# so that the verdict is always reached; the margin check reports it. Every
# step runs and the target fails if any of them failed. SIGNOFF_ARGS passes
# options to the command (--record after a change that moves its figures).
SIGNOFF_ARGS ?=

signoff:
	status=0; \
	$(MAKE) EXPLORATORY=all finish || status=1; \
	$(MAKE) handoff handoff-fails || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	flow/reports/stage_margins.sh $(BLOCK)/reports || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(BLOCK)/final.odb CLOCK_SPEF=$(BUILD)/signoff/$(DESIGN) || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(BLOCK)/final.odb CLOCK_SPEF=$(BUILD)/signoff/$(DESIGN) CLOCK_CORNER=typical || status=1; \
	$(MAKE) reset-paths RESET_DB=$(BLOCK)/final.odb || status=1; \
	$(MAKE) check-floorplan CHECK_DB=$(BLOCK)/final.odb || status=1; \
	$(MAKE) rc-correlation || status=1; \
	$(MAKE) port-paths || status=1; \
	$(MAKE) power-parts || status=1; \
	$(MAKE) gds-antenna || status=1; \
	exit $$status

clean-block:
	rm -rf $(BLOCK)

FORCE:

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include flow/handoff/handoff.mk
