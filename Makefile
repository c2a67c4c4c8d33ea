SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth-tile

THREADS ?= 4
ENGINES ?= 2
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
STA ?= sta

# Yosys's ABC hangs with a long TMPDIR or without TERM.
export TMPDIR := /tmp
export TERM ?= dumb

TILE := build/riesa_tile
TOP := build/riesa_top

# KIT
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

kit_libs = $(foreach vt,LVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call kit_libs,SS)
FAST_LIBS := $(call kit_libs,FF)

# Yosys and ABC read Liberty only as plain text, so each level keeps a
# gunzipped copy of the slow views.
plain_libs = $(foreach lib,$(SLOW_LIBS),$(if $(filter %.gz,$(lib)),$(1)/lib/$(notdir $(basename $(lib))),$(lib)))

define unzip_libs
$(1)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $$(@D)
	gunzip -c $$< > $$@
endef
$(eval $(call unzip_libs,$(TILE)))
$(eval $(call unzip_libs,$(TOP)))

# CONTENT STAMPS
# A stage depends on a stamp that holds the hash of every input and setting.
# The stamp is rewritten only when that hash changes, so a stage reruns on a
# change of content and never on a touched date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null; $(STA) -version 2>/dev/null)

# RTL
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/riesa_tile.json)
TOP_RTL := $(call design_files,design.json)

# SYNTHESIS
# ABC aims at 350 ps of logic between registers. That leaves the 888 ps period
# room for clock to output, setup, uncertainty and about 200 ps of wire, and
# keeps the SLVT share near 11%.
ABC_PERIOD_PS ?= 350
ABC_SCRIPT ?=
SLVT_MAX_PCT ?= 28

SYNTH_SETTINGS = ABC_PERIOD_PS=$(ABC_PERIOD_PS) ABC_SCRIPT=$(ABC_SCRIPT) SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(TOOL_VERSIONS)

# constraints checked on a netlist in one mode (1: design, 2: netlist, 3:
# report prefix, 4: mode, 5: extra timing models, 6: endpoints that only a
# later stage can time)
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
# shift check leaves scan_en free to keep the gated registers clocked.
check_sdc = DESIGN=$(1) NETLIST=$(2) SDC=constraints/$(1)/$(4).sdc LIBS="$(SLOW_LIBS) $(5)" \
	SCAN_ENABLE_FREE=$(if $(filter shift,$(4)),1,0) ALLOWED_UNCONSTRAINED="$(6)" REPORT=$(3)_$(4).rpt \
	$(STA) -no_init -no_splash -threads $(THREADS) -exit flow/check_sdc.tcl > $(3)_$(4).log 2>&1 \
	|| { tail -n 5 $(3)_$(4).log; false; }

# synthesis and its constraint checks (1: folder, 2: design, 3: RTL, 4: black
# boxes, 5: parameters, 6: extra timing models, 7: endpoints left to a later
# stage)
define synth_stage
$(1)/1_synth.stamp: FORCE $(6)
	$$(call stamp,flow/synth.tcl flow/flop_map.v flow/check_sdc.tcl $(3) constraints/$(2)/func.sdc constraints/$(2)/shift.sdc $(6) $(ABC_SCRIPT),$(5) $(SYNTH_SETTINGS))

$(1)/1_synth.v: $(1)/1_synth.stamp $(call plain_libs,$(1))
	DESIGN=$(2) OUT_DIR=$(1) THREADS=$(THREADS) RTL_FILES="$(3)" BLACKBOXES="$(4)" \
	PARAMETERS="$(5)" LIBS="$(call plain_libs,$(1))" ABC_PERIOD_PS=$(ABC_PERIOD_PS) \
	ABC_SCRIPT="$(ABC_SCRIPT)" SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
	$(YOSYS) -c flow/synth.tcl -l $(1)/1_synth.log > /dev/null || { tail -n 5 $(1)/1_synth.log; false; }
	$$(call check_sdc,$(2),$$@,$(1)/1_synth,func,$(6),$(7))
	$$(call check_sdc,$(2),$$@,$(1)/1_synth,shift,$(6),$(7))
	cat $(1)/1_synth_units.txt
	head -n 2 $(1)/1_synth_func.rpt $(1)/1_synth_shift.rpt
endef

$(eval $(call synth_stage,$(TILE),riesa_tile,$(TILE_RTL),,ENGINES=$(ENGINES),))
# The tile's synthesis model has no path to its scan outputs before its chains
# are stitched, so the top's tile chain outputs are timed only from placement.
$(eval $(call synth_stage,$(TOP),riesa_top,$(TOP_RTL),riesa_tile,,$(TILE)/1_synth_model.lib,scan_out*))

# The tile's timing model from its netlist lets the top's constraints be
# checked before the tile is hardened.
$(TILE)/1_synth_model.stamp: FORCE $(TILE)/1_synth.v
	$(call stamp,flow/write_model.tcl constraints/riesa_tile/func.sdc $(TILE)/1_synth.v,$(TOOL_VERSIONS))

$(TILE)/1_synth_model.lib: $(TILE)/1_synth_model.stamp
	DESIGN=riesa_tile NETLIST=$(TILE)/1_synth.v SDC=constraints/riesa_tile/func.sdc LIBS="$(SLOW_LIBS)" MODEL=$@ \
	$(STA) -no_init -no_splash -threads $(THREADS) -exit flow/write_model.tcl > $(TILE)/1_synth_model.log 2>&1

.PHONY: synth-tile synth-top
synth-tile: $(TILE)/1_synth.v
synth-top: $(TOP)/1_synth.v

# SCAN
# The top links each tile by its abstract and a timing model. The hand-off
# views come from the routed tile. The floorplan abstract and the model from
# the tile's netlist serve for planning the top before the tile is routed.
TILE_ABSTRACT ?= $(TILE)/riesa_tile.lef
TILE_FLOORPLAN_ABSTRACT ?= $(TILE)/riesa_tile_floorplan.lef
TILE_MODEL ?= $(TILE)/1_synth_model.lib
TILE_LIB_SLOW ?= $(TILE)/riesa_tile_SS.lib
TILE_LIB_FAST ?= $(TILE)/riesa_tile_FF.lib
TILE_LIB_TYPICAL ?= $(TILE)/riesa_tile_TT.lib
# The top links the tile by these names. Copies of earlier views, for example
# the floorplan abstract, serve for planning the top while the tile is
# rebuilt, because the tile's own rules do not apply to them.
TOP_TILE_ABSTRACT ?= $(TILE_ABSTRACT)

# scan flops swapped in and the constraints checked again (1: folder,
# 2: design, 3: extra timing models, 4: extra LEF, 5: endpoints left to a
# later stage)
define scan_stage
$(1)/2_scan.stamp: FORCE $(1)/1_synth.v $(3) $(4)
	$$(call stamp,flow/scan.tcl flow/check_sdc.tcl $(1)/1_synth.v constraints/$(2)/func.sdc constraints/$(2)/shift.sdc $(3) $(4),$(TOOL_VERSIONS))

$(1)/2_scan.odb: $(1)/2_scan.stamp
	DESIGN=$(2) OUT_DIR=$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(4)" LIBS="$(SLOW_LIBS) $(3)" \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/scan.tcl > $(1)/2_scan.log 2>&1 \
	|| { tail -n 5 $(1)/2_scan.log; false; }
	$$(call check_sdc,$(2),$(1)/2_scan.v,$(1)/2_scan,func,$(3),$(5))
	$$(call check_sdc,$(2),$(1)/2_scan.v,$(1)/2_scan,shift,$(3),$(5))
	grep '^swapped' $(1)/2_scan.log
endef

$(eval $(call scan_stage,$(TILE),riesa_tile,,,))
$(eval $(call scan_stage,$(TOP),riesa_top,$(TILE_MODEL),$(TOP_TILE_ABSTRACT),scan_out*))

.PHONY: scan-tile scan-top
scan-tile: $(TILE)/2_scan.odb
scan-top: $(TOP)/2_scan.odb

# LINT
# The kit has no Verilog model of its LVT clock gates, so lint gets a latch
# model of each one that the RTL names.
build/lint/kit_cells.v: $(TOP_RTL)
	@mkdir -p $(@D)
	for cell in $$(grep -ho 'ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' $(TOP_RTL) | sort -u); do \
	  printf '%s\n' "module $$cell (input CLK, input ENA, input SE, output GCLK);" \
	    "  logic enable;" "  always_latch if (!CLK) enable = ENA | SE;" \
	    "  assign GCLK = CLK & enable;" "endmodule"; \
	done > $@

.PHONY: lint
lint: build/lint/kit_cells.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module riesa_top $(TOP_RTL) $<

include flow/pnr.mk
include flow/top.mk
include scripts/checks.mk
include scripts/analysis.mk
include scripts/traffic.mk
include tb/tb.mk

# CI
# Everything that a landing must pass. Each signoff run gets its own folder,
# because a run empties the folder that it writes.
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-model ci-function-tile ci-function-top ci-mutants-top ci-flow ci-early-tile ci-early-top
ci: ci-mutants-top ci-flow ci-early-tile ci-early-top ci-model ci-function-tile ci-function-top

# The top's mutants and the flow's chain of steps set the length of CI, so
# they start first, and the two other function sign-offs, which have the most
# work that can wait, run at a lower priority.
CI_NICE := nice -n 5

ci-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests
	$(PYTHON) model/shift_search.py --check model/code_table.json
	if $(PYTHON) model/shift_search.py --check tests/cases/shifts_four_cycle.json; then \
	  echo "shift check accepted a table with a four-cycle"; false; fi
	$(PYTHON) model/make_cases.py --check

# Make applies no pattern rule to a phony target, so each level is written out.
ci-function-tile:
	$(CI_NICE) signoff run signoff/riesa_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_tile_function

ci-function-top:
	$(CI_NICE) signoff run signoff/riesa_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_top_function

ci-mutants-top:
	signoff run signoff/riesa_top.toml --only mutants --out $(SIGNOFF_OUT)/ci_top_mutants

ci-flow: place-tile check-floorplan

ci-early-tile: place-tile
	signoff run signoff/riesa_tile.toml --early $(TILE)/4_place.odb --out $(SIGNOFF_OUT)/ci_tile_early

ci-early-top: synth-top
	signoff run signoff/riesa_top.toml --early $(TOP)/1_synth.v --out $(SIGNOFF_OUT)/ci_top_early

# SIGN-OFF
# Three phases, each run with -k: both levels from a clean checkout to GDS
# and the hand-off views, with the tile's signoff run beside the top's flow;
# then the top's signoff run, whose levels check reads the tile's run; then
# the project's own checks, each with its bad input, which read the final
# views and both runs' power and reports, and the IR maps at the envelope of
# the traffics' gate-level power. A failing phase does not stop the
# next one, and the target fails at the end if any phase failed.
.PHONY: signoff signoff-tile signoff-top signoff-checks handoff
signoff:
	status=0; \
	$(MAKE) -k signoff-tile views || status=1; \
	$(MAKE) -k signoff-top || status=1; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

signoff-checks: own-checks own-checks-fails four-state four-state-fails ir-tile ir-top flat-timing \
  traffic-envelope-ir traffic-fails

handoff: views-tile final-top

signoff-tile: views-tile
	signoff run signoff/riesa_tile.toml --out $(SIGNOFF_OUT)/riesa_tile

signoff-top: final-top
	signoff run signoff/riesa_top.toml --out $(SIGNOFF_OUT)/riesa_top

# HAND-OFF VIEWS
# The whole hand-off set of both levels, linked by level into one folder
# with a checksum of every file. The top's parasitics come from its finish
# stage. The set must hold the top with its eight tiles in the GDS, timed by
# the routed tile's own views.
VIEWS := build/views
TOP_SPEF := $(TOP)/riesa_top_SS.spef $(TOP)/riesa_top_FF.spef $(TOP)/riesa_top_TT.spef
$(TOP_SPEF): $(TOP)/final.odb

# file and its name in the set (1: level, 2: pairs of source and name)
link_views = mkdir -p $(VIEWS)/$(1) && $(foreach pair,$(2),\
	test -s $(firstword $(subst =, ,$(pair))) && ln -sfn $(abspath $(firstword $(subst =, ,$(pair)))) $(VIEWS)/$(1)/$(lastword $(subst =, ,$(pair))) &&) true

TILE_VIEWS := $(TILE)/final.gds=riesa_tile.gds $(TILE_ABSTRACT)=riesa_tile.lef \
  $(foreach corner,SS FF TT,$(TILE)/riesa_tile_$(corner).lib=riesa_tile_$(corner).lib \
    $(TILE)/riesa_tile_$(corner).spef=riesa_tile_$(corner).spef) \
  $(TILE)/final.v=riesa_tile.v $(TILE)/final.pg.v=riesa_tile.pg.v $(TILE)/scan_chains.txt=riesa_tile_scan_chains.txt
TOP_VIEWS := $(TOP)/final.gds=riesa_top.gds $(TOP)/final.def=riesa_top.def \
  $(foreach corner,SS FF TT,$(TOP)/riesa_top_$(corner).spef=riesa_top_$(corner).spef) \
  $(TOP)/final.v=riesa_top.v $(TOP)/final.pg.v=riesa_top.pg.v $(TOP)/scan_chains.txt=riesa_top_scan_chains.txt \
  $(TOP)/bump_sources.toml=riesa_top_bumps.toml

.PHONY: views
views: views-tile final-top $(TOP_SPEF)
	$(if $(TOP_GDS_ALLOW_EMPTY),$(error the hand-off GDS must hold the tiles: unset TOP_GDS_ALLOW_EMPTY))
	$(if $(filter-out $(TILE)/riesa_tile_SS.lib $(TILE)/riesa_tile_FF.lib $(TILE)/riesa_tile.lef,\
	  $(TOP_TILE_SLOW) $(TOP_TILE_FAST) $(TOP_TILE_ABSTRACT)),$(error the top must be timed and placed with the routed tile's views))
	test "$$(grep -c '^ *- [^ ]* riesa_tile ' $(TOP)/final.def)" -eq 8
	rm -rf $(VIEWS)
	$(call link_views,riesa_tile,$(TILE_VIEWS))
	$(call link_views,riesa_top,$(TOP_VIEWS))
	for level in riesa_tile riesa_top; do for mode in func shift; do \
	  cp constraints/$$level/$$mode.sdc $(VIEWS)/$$level/$${level}_$$mode.sdc; done; done
	cd $(VIEWS) && sha256sum riesa_tile/* riesa_top/* > SHA256SUMS
	ls -lL $(VIEWS)/riesa_tile $(VIEWS)/riesa_top
