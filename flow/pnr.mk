# FLOORPLAN, POWER, PLACEMENT AND GLOBAL ROUTE

PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# Settings shared by every openroad stage of a level
pnr_env = IN_DB=$(1) OUT_DB=$(2) REPORT_DIR=$(dir $(2))reports PLATFORM_DIR=$(KIT) \
  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DONT_USE="$(PNR_DONT_USE)"
run_openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) 2>&1 | tee $(2) | tail -n 12

# TILE SETTINGS
# The core side is the frozen netlist's placed cells and taps (6,839 um2 at
# run tile-route-2) at 54% utilization, 112.5 um, on the 2.16 um grid. The die
# is 114.48 um square (13,106 um2). The register mapping that stores the RTL's
# value added 1.5% of cell area, which the same core takes at about 55%.
TILE_UTILIZATION ?= 0.54
TILE_CORE_SIDE ?= 112.32
# The density sits just above the spine's utilization, the highest of the
# bands. Timing-driven global placement diverged on the bands (GPL-0307).
TILE_PLACE_DENSITY ?= 0.60
TILE_TIMING_DRIVEN ?= 0
# Margins are in ps, the unit of the kit's Liberty. Hold at placement is
# repaired against ideal clocks, so it gets no margin: the tree's own skew is
# repaired after the tree.
TILE_HOLD_MARGIN ?= 0
# Slew and capacitance are repaired with a margin in percent, because the
# detailed route's wires load a net more than the estimate. At the first
# full pass 32 pins that global route showed within the 320 ps limit ended
# up to 362 ps after detailed route, 13% over.
TILE_SLEW_MARGIN ?= 20
TILE_CAP_MARGIN ?= 20
# The lane outputs drive an M7 crossing of 60 fF in a south tile.
TILE_STRONG_OUTPUTS ?= out_valid out_sof out_fail out_data*
TILE_STRONG_OUTPUT_BUFFER ?= BUFx12f_ASAP7_75t_L
TILE_SIGNAL_LAYERS ?= M2-M6
TILE_CLOCK_LAYERS ?= M4-M6
TILE_ROUTING_ADJUSTMENT ?= 0.25
TILE_CONGESTION_ITERATIONS ?= 30
TILE_SDC := constraints/riesa_tile/func.sdc

TILE_FLOORPLAN_SETTINGS = CORE_SIDE=$(TILE_CORE_SIDE)
TILE_PLACE_SETTINGS = LEVEL=tile SDC=$(TILE_SDC) PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
  PLACE_ROUTABILITY_DRIVEN=1 PLACE_TIMING_DRIVEN=$(TILE_TIMING_DRIVEN) PLACE_PADDING=0 PLACE_REPAIR_ROUNDS=1 \
  PLACE_REPAIR_TIMING=1 HOLD_MARGIN=$(TILE_HOLD_MARGIN) SLEW_MARGIN=$(TILE_SLEW_MARGIN) \
  CAP_MARGIN=$(TILE_CAP_MARGIN) MAX_DISPLACEMENT= ALLOWED_UNCONSTRAINED= \
  STRONG_OUTPUTS="$(TILE_STRONG_OUTPUTS)" STRONG_OUTPUT_BUFFER=$(TILE_STRONG_OUTPUT_BUFFER) \
  SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) SCAN_STITCH_TCL=$(SCAN_STITCH_TCL)
TILE_ROUTE_SETTINGS = SDC=$(TILE_SDC) SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) ROUTING_ADJUSTMENT=$(TILE_ROUTING_ADJUSTMENT) \
  CONGESTION_ITERATIONS=$(TILE_CONGESTION_ITERATIONS) GUIDE_LAYER=

# TILE FLOORPLAN
$(TILE)/3_floorplan.stamp: FORCE $(TILE)/2_scan.odb
	$(call stamp,flow/floorplan_tile.tcl flow/pdn_tile.tcl flow/pins.tcl $(TILE)/2_scan.odb,$(TILE_FLOORPLAN_SETTINGS) $(TOOL_VERSIONS))

$(TILE)/3_floorplan.odb: $(TILE)/3_floorplan.stamp
	$(call pnr_env,$(TILE)/2_scan.odb,$@) $(TILE_FLOORPLAN_SETTINGS) \
	$(call run_openroad,flow/floorplan_tile.tcl,$(TILE)/3_floorplan.log)

# TILE PLACEMENT
$(TILE)/4_place.stamp: FORCE $(TILE)/3_floorplan.odb
	$(call stamp,flow/place.tcl flow/pnr_load.tcl flow/pnr_reports.tcl flow/bands.tcl $(SCAN_STITCH_TCL) $(TILE_SDC) \
	  $(TILE)/3_floorplan.odb,$(TILE_PLACE_SETTINGS) $(TOOL_VERSIONS))

$(TILE)/4_place.odb: $(TILE)/4_place.stamp
	$(call pnr_env,$(TILE)/3_floorplan.odb,$@) $(TILE_PLACE_SETTINGS) \
	$(call run_openroad,flow/place.tcl,$(TILE)/4_place.log)

# TILE GLOBAL ROUTE
TILE_PICTURES := $(TILE)/reports/5_groute_layout.png $(TILE)/reports/5_groute_congestion.png

$(TILE)/5_groute.stamp: FORCE $(TILE)/4_place.odb
	$(call stamp,flow/groute.tcl flow/pnr_load.tcl flow/pnr_reports.tcl flow/draw_maps.py $(TILE_SDC) \
	  $(TILE)/4_place.odb,$(TILE_ROUTE_SETTINGS) $(TOOL_VERSIONS))

# The pictures are drawn also when the route overflows, to show where.
$(TILE)/5_groute.odb: $(TILE)/5_groute.stamp
	status=0; $(call pnr_env,$(TILE)/4_place.odb,$@) $(TILE_ROUTE_SETTINGS) \
	$(call run_openroad,flow/groute.tcl,$(TILE)/5_groute.log) || status=$$?; \
	$(KLAYOUT_PYTHON) flow/draw_maps.py $(TILE)/reports/5_groute_cells.txt \
	  $(TILE)/reports/5_groute_segments.txt $(TILE_PICTURES) && exit $$status

.PHONY: floorplan-tile place-tile groute-tile
floorplan-tile: $(TILE)/3_floorplan.odb
place-tile: $(TILE)/4_place.odb
groute-tile: $(TILE)/5_groute.odb

# TILE FLOORPLAN ABSTRACT
# The pins and outline are fixed at the floorplan, so the top can be planned
# from the tile's floorplan database before the tile is routed.
$(TILE_FLOORPLAN_ABSTRACT): $(TILE)/3_floorplan.odb flow/abstract_tile.tcl
	IN_DB=$< OUT_LEF=$@ $(call run_openroad,flow/abstract_tile.tcl,$(TILE)/riesa_tile_floorplan_lef.log)

.PHONY: abstract-tile-floorplan
abstract-tile-floorplan: $(TILE_FLOORPLAN_ABSTRACT)

# FLOORPLAN CHECK
CHECK_LEFS := $(addprefix --lef ,$(CELL_LEFS))
TILE_CHECK_SETTINGS := --setting utilization=$(TILE_UTILIZATION) \
  --setting signal_layers=$(TILE_SIGNAL_LAYERS) --setting clock_layers=$(TILE_CLOCK_LAYERS)

.PHONY: check-floorplan check-floorplan-tile check-floorplan-fails
check-floorplan: check-floorplan-tile check-floorplan-fails

check-floorplan-tile: $(TILE)/4_place.odb
	$(PYTHON) scripts/check_floorplan.py tile $(TILE)/4_place.def $(CHECK_LEFS) $(TILE_CHECK_SETTINGS)

# The check must fail on a tile whose in_valid pin is on the north edge.
check-floorplan-fails:
	@mkdir -p build/check_floorplan
	@if $(PYTHON) scripts/check_floorplan.py tile tests/cases/tile_pin_wrong_side.def $(TILE_CHECK_SETTINGS) \
	  > build/check_floorplan/tile_pin_wrong_side.log; then \
	  cat build/check_floorplan/tile_pin_wrong_side.log; echo "check_floorplan.py passed a pin on the wrong side"; exit 1; fi
	grep "^FAIL pin sides: .*in_valid on north, expected south" build/check_floorplan/tile_pin_wrong_side.log

# CLOCK TREE, ROUTE AND FINISH
# These stages run at a thread count of their own, fixed so that a rerun
# repeats the detailed route exactly.
ROUTE_THREADS := 6
run_openroad_fixed = $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit $(1) 2>&1 | tee $(2) | tail -n 12

TYPICAL_LIBS := $(call kit_libs,TT)
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
RCX_RULES := $(KIT)/rcx_patterns.rules
TILE_SPEF := $(TILE)/riesa_tile_SS.spef $(TILE)/riesa_tile_FF.spef $(TILE)/riesa_tile_TT.spef

# TILE SETTINGS, CLOCK TREE TO FINISH
# Margins are in ps, the unit of the kit's Liberty.
# The tree is built of SLVT cells, clock gates included. In LVT it had 296 ps
# of insertion at SS (run tile-route-2) against the plan's 250 ps, and its
# few hundred cells add about one point to the SLVT share.
TILE_CTS_WIRE_LAYER ?= M5
TILE_CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_SL
TILE_CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
TILE_CTS_GATE_FLAVOUR ?= SL
TILE_CTS_CLUSTER_SIZE ?= 16
TILE_CTS_CLUSTER_DIAMETER ?= 20
TILE_CTS_CENTRE_GATES ?= 1
TILE_CTS_BALANCE_BUFFER ?= BUFx4_ASAP7_75t_SL
TILE_CTS_BALANCE_TOLERANCE ?= 5
TILE_CTS_BALANCE_PERCENTILE ?= 90
TILE_CTS_BALANCE_ROUNDS ?= 4
TILE_ROUTE_SETUP_MARGIN ?= 10
TILE_ROUTE_HOLD_MARGIN ?= 10
TILE_ROUTE_SLACK_FLOOR ?= -20
# The kit's delay cells are barred with the other weak cells, but hold
# repair alone may use them: they give more delay per cell than BUFx2.
TILE_HOLD_CELLS ?= HB*xp67_ASAP7_75t_L

TILE_CTS_SETTINGS = SDC=$(TILE_SDC) SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) \
  CTS_WIRE_LAYER=$(TILE_CTS_WIRE_LAYER) CTS_ROOT_BUFFER=$(TILE_CTS_ROOT_BUFFER) \
  CTS_BUFFERS="$(TILE_CTS_BUFFERS)" CTS_CLUSTER_SIZE=$(TILE_CTS_CLUSTER_SIZE) \
  CTS_CLUSTER_DIAMETER=$(TILE_CTS_CLUSTER_DIAMETER) CTS_CENTRE_GATES=$(TILE_CTS_CENTRE_GATES) \
  CTS_GATE_FLAVOUR=$(TILE_CTS_GATE_FLAVOUR) \
  CTS_BALANCE_BUFFER=$(TILE_CTS_BALANCE_BUFFER) CTS_BALANCE_TOLERANCE=$(TILE_CTS_BALANCE_TOLERANCE) \
  CTS_BALANCE_PERCENTILE=$(TILE_CTS_BALANCE_PERCENTILE) CTS_BALANCE_ROUNDS=$(TILE_CTS_BALANCE_ROUNDS) \
  HOLD_MARGIN=$(TILE_ROUTE_HOLD_MARGIN) HOLD_CELLS="$(TILE_HOLD_CELLS)"
TILE_DETAIL_SETTINGS = $(TILE_ROUTE_SETTINGS) LEVEL=tile REPAIR_TIMING=1 \
  SETUP_MARGIN=$(TILE_ROUTE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_ROUTE_HOLD_MARGIN) \
  HOLD_CELLS="$(TILE_HOLD_CELLS)" SLEW_MARGIN=$(TILE_SLEW_MARGIN) CAP_MARGIN=$(TILE_CAP_MARGIN) \
  MAX_DISPLACEMENT= ROUTE_SLACK_FLOOR=$(TILE_ROUTE_SLACK_FLOOR) DETAILED_ROUTE_ITERATIONS=64 SETUP_REPAIR_ARGS= GLOBAL_ROUTE_ARGS= CROSSING_GUIDE_WIDTH=
TILE_FINISH_SETTINGS = SDC=$(TILE_SDC) FILL_CELLS="$(FILL_CELLS)" RCX_RULES=$(RCX_RULES) \
  SPEF_PREFIX=$(TILE)/riesa_tile SPEF_CORNERS="SS FF TT"

# TILE CLOCK TREE
$(TILE)/6_cts.stamp: FORCE $(TILE)/5_groute.odb
	$(call stamp,flow/cts.tcl flow/pnr_load.tcl flow/pnr_reports.tcl flow/bands.tcl flow/clock_report.tcl flow/tree_sdc.tcl \
	  $(TILE_SDC) $(TILE)/5_groute.odb,$(TILE_CTS_SETTINGS) $(ROUTE_THREADS) $(TOOL_VERSIONS))

$(TILE)/6_cts.odb: $(TILE)/6_cts.stamp
	$(call pnr_env,$(TILE)/5_groute.odb,$@) $(TILE_CTS_SETTINGS) \
	$(call run_openroad_fixed,flow/cts.tcl,$(TILE)/6_cts.log)

# TILE ROUTE
$(TILE)/7_route.stamp: FORCE $(TILE)/6_cts.odb
	$(call stamp,flow/route.tcl flow/route_layers.tcl flow/pnr_load.tcl flow/pnr_reports.tcl flow/bands.tcl flow/clock_report.tcl flow/tree_sdc.tcl \
	  flow/top_timing.tcl \
	  $(TILE_SDC) $(TILE)/6_cts.odb,$(TILE_DETAIL_SETTINGS) $(ROUTE_THREADS) $(TOOL_VERSIONS))

$(TILE)/7_route.odb: $(TILE)/7_route.stamp
	$(call pnr_env,$(TILE)/6_cts.odb,$@) $(TILE_DETAIL_SETTINGS) \
	$(call run_openroad_fixed,flow/route.tcl,$(TILE)/7_route.log)

# ECO ROUTE
# The repair session writes the final database itself when nothing changed,
# and otherwise a repaired one that the detailed route takes in a session
# of its own. A route that meets a pin without an access point writes a
# database for the next session, up to five in all. Such pins lay far from
# every changed cell in run release-2, so they cannot be freed beforehand.
eco_route = for attempt in 1 2 3 4 5; do \
    test -f $(1).odb && break; \
    if test -f $(1)_retry.odb; then mv -f $(1)_retry.odb $(1)_repaired.odb; fi; \
    ECO_ATTEMPT=$$attempt $(2) $(call $(3),flow/eco_route.tcl,$(1)_route_$$attempt.log); \
  done; test -f $(1).odb || { echo "$(1): pins without access points in five detailed routes"; false; }

# TILE ECO
# Misses left after routing are repaired on the routed database, timed with
# extracted parasitics. A hold miss is first mended by SLVT to LVT swaps,
# which change no wire, and only what those leave is repaired with new cells
# whose nets are routed again. Only those nets carry estimated parasitics
# during repair, so the setup, slew and capacitance margins are smaller than
# at the route stage.
TILE_ECO_SETUP_MARGIN ?= 5
TILE_ECO_SLEW_MARGIN ?= 5
TILE_ECO_CAP_MARGIN ?= 5
# Hold repair in the ECO pads only to the floor. Padding to the route
# stage's 10 ps put 53 delay cells into a tile whose hold was already at
# 6.6 ps, for two slew misses (run release-3), and each new cell risks a
# pin without an access point in the detailed route.
TILE_ECO_HOLD_FLOOR ?= 6
TILE_ECO_SETTINGS = LEVEL=tile SDC=$(TILE_SDC) SIGNAL_LAYERS=$(TILE_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TILE_CLOCK_LAYERS) ROUTING_ADJUSTMENT=$(TILE_ROUTING_ADJUSTMENT) GUIDE_LAYER= REPAIR_TIMING=1 \
  SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TILE_ECO_HOLD_FLOOR) HOLD_CELLS="$(TILE_HOLD_CELLS)" \
  HOLD_FLOOR=$(TILE_ECO_HOLD_FLOOR) SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) CAP_MARGIN=$(TILE_ECO_CAP_MARGIN) MAX_DISPLACEMENT= \
  DETAILED_ROUTE_ITERATIONS=64 RCX_RULES=$(RCX_RULES)

$(TILE)/8_eco.stamp: FORCE $(TILE)/7_route.odb
	$(call stamp,flow/eco.tcl flow/eco_route.tcl flow/route_layers.tcl flow/pnr_load.tcl flow/pnr_reports.tcl flow/bands.tcl flow/tree_sdc.tcl flow/names.tcl \
	  flow/top_timing.tcl $(TILE_SDC) $(TILE)/7_route.odb,$(TILE_ECO_SETTINGS) $(ROUTE_THREADS) $(TOOL_VERSIONS))

$(TILE)/8_eco.odb: $(TILE)/8_eco.stamp
	rm -f $@ $(TILE)/8_eco_repaired.odb $(TILE)/8_eco_retry.odb
	$(call pnr_env,$(TILE)/7_route.odb,$@) $(TILE_ECO_SETTINGS) \
	$(call run_openroad_fixed,flow/eco.tcl,$(TILE)/8_eco.log)
	$(call eco_route,$(TILE)/8_eco,$(call pnr_env,$(TILE)/8_eco_repaired.odb,$@) $(TILE_ECO_SETTINGS),run_openroad_fixed)

# TILE FINISH
# The final database, DEF, netlists and parasitics come from one session, on
# the ECO's database.
TILE_ROUTED ?= $(TILE)/8_eco.odb

$(TILE)/final.stamp: FORCE $(TILE_ROUTED)
	$(call stamp,flow/finish.tcl flow/pnr_load.tcl flow/pnr_reports.tcl flow/clock_report.tcl flow/tree_sdc.tcl flow/names.tcl \
	  $(TILE_SDC) $(TILE_ROUTED),$(TILE_FINISH_SETTINGS) $(ROUTE_THREADS) $(TOOL_VERSIONS))

$(TILE)/final.odb: $(TILE)/final.stamp
	$(call pnr_env,$(TILE_ROUTED),$@) $(TILE_FINISH_SETTINGS) \
	$(call run_openroad_fixed,flow/finish.tcl,$(TILE)/final.log)

$(TILE)/final.def $(TILE)/final.v $(TILE)/final.pg.v $(TILE_SPEF): $(TILE)/final.odb

# TILE GDS
# KLayout finds the LEFs named in its technology file relative to the DEF's
# folder, and it also reads every other LEF in that folder, the tile's own
# abstracts among them. So the DEF is streamed from a folder of its own,
# with a technology file made for that folder. A DEF read from elsewhere
# loses its vias with only a warning, so every warning stops the rule but
# the kit's usual one on DEF units (1000 per um in a GDS grid of 0.25 nm,
# which holds every DEF point).
TILE_STREAM := $(TILE)/stream
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/final_gds.stamp: FORCE $(TILE)/final.odb
	$(call stamp,$(TILE)/final.def $(KIT)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(KIT_GDS) $(TOOL_VERSIONS))

$(TILE)/final.gds: $(TILE)/final_gds.stamp
	rm -rf $(TILE_STREAM) && mkdir -p $(TILE_STREAM) && cp $(TILE)/final.def $(TILE_STREAM)/final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TILE_STREAM)/klayout.lyt --reference-dir $(TILE_STREAM) --lef-files $(TECH_LEF) $(CELL_LEFS)
	klayout -zz -rd design_name=riesa_tile -rd in_def=$$(realpath $(TILE_STREAM))/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_STREAM)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/final_gds.log
	! grep -E '^\[ERROR\]|[Ww]arning' $(TILE)/final_gds.log | grep -v 'DEF UNITS does not match reader DBU'
	grep -q 'All LEF cells have matching GDS/OAS cells' $(TILE)/final_gds.log

# TILE HAND-OFF VIEWS
# Each corner's Liberty comes from a session with that corner alone, its own
# parasitics and propagated clocks. The constraints drop set_driving_cell,
# because write_timing_model would count the driver into every arc.
$(TILE)/model.sdc: $(TILE_SDC)
	grep -c '^set_driving_cell' $< > /dev/null
	grep -v '^set_driving_cell' $< > $@

$(TILE)/abstract.stamp: FORCE $(TILE)/final.odb
	$(call stamp,flow/abstract_tile.tcl $(TILE)/final.odb,$(TOOL_VERSIONS))

$(TILE_ABSTRACT): $(TILE)/abstract.stamp
	IN_DB=$(TILE)/final.odb OUT_LEF=$@ $(call run_openroad_fixed,flow/abstract_tile.tcl,$(TILE)/riesa_tile_lef.log)

# tile Liberty for one corner (1: corner, 2: Liberty files, 3: output)
define tile_model
$(TILE)/model_$(1).stamp: FORCE $(TILE)/final.odb $(TILE)/riesa_tile_$(1).spef $(TILE)/model.sdc
	$$(call stamp,flow/timing_model.tcl $(TILE)/final.odb $(TILE)/riesa_tile_$(1).spef $(TILE)/model.sdc,$(2) $(TOOL_VERSIONS))

$(3): $(TILE)/model_$(1).stamp
	PLATFORM_DIR=$(KIT) LIBS="$(2)" IN_DB=$(TILE)/final.odb SDC=$(TILE)/model.sdc SPEF=$(TILE)/riesa_tile_$(1).spef \
	LIBRARY_NAME=riesa_tile_$(1) OUT_LIB=$$@ $$(call run_openroad_fixed,flow/timing_model.tcl,$(TILE)/riesa_tile_$(1)_lib.log)
endef
$(eval $(call tile_model,SS,$(SLOW_LIBS),$(TILE_LIB_SLOW)))
$(eval $(call tile_model,FF,$(FAST_LIBS),$(TILE_LIB_FAST)))
$(eval $(call tile_model,TT,$(TYPICAL_LIBS),$(TILE_LIB_TYPICAL)))

.PHONY: cts-tile route-tile eco-tile final-tile views-tile
cts-tile: $(TILE)/6_cts.odb
route-tile: $(TILE)/7_route.odb
eco-tile: $(TILE)/8_eco.odb
final-tile: $(TILE)/final.odb
views-tile: $(TILE_ABSTRACT) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_LIB_TYPICAL) $(TILE_SPEF) \
  $(TILE)/final.v $(TILE)/final.pg.v $(TILE)/final.gds
