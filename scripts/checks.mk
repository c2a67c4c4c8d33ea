# OWN CHECKS
# Each check reads its level's final views by default. A view can be named
# on the command line instead, for example a netlist written from a placed
# database with own-netlist-tile.
OWN := build/own_checks

TILE_CHECK_NETLIST ?= $(TILE)/final.v
TOP_CHECK_NETLIST ?= $(TOP)/final.v
TILE_CHECK_DEF ?= $(TILE)/final.def
TOP_CHECK_DEF ?= $(TOP)/final.def
TILE_CHECK_SPEF_SS ?= $(TILE)/riesa_tile_SS.spef
TILE_CHECK_SPEF_FF ?= $(TILE)/riesa_tile_FF.spef
TILE_CHECK_MODEL_SDC ?= $(TILE)/model.sdc
TOP_CHECK_SPEF_SS ?= $(TOP)/riesa_top_SS.spef
TOP_CHECK_SPEF_FF ?= $(TOP)/riesa_top_FF.spef
TILE_CHECK_CHAINS ?= $(TILE)/scan_chains.txt
TOP_CHECK_CHAINS ?= $(TOP)/scan_chains.txt
TILE_CHECK_DB ?= $(TILE)/final.odb
TOP_CHECK_DB ?= $(TOP)/final.odb

KIT_LIBERTY := $(addprefix --liberty ,$(SLOW_LIBS))
CHECK_CELL_LEFS := $(addprefix --lef ,$(CELL_LEFS))

# a check that must fail on its bad input (1: log, 2: command, 3: line that the log must hold)
expect_failure = mkdir -p $(OWN); \
	if $(2) > $(1); then cat $(1); echo "the check passed a bad input"; exit 1; fi; \
	grep -E '$(strip $(3))' $(1)

.PHONY: own-checks own-checks-fails own-netlist-tile own-netlist-top

own-checks: scan-shift-tile scan-shift-top check-vt-tile check-vt-top check-floorplan-tile check-final-tile check-final-top \
  check-clock-tile check-clock-top check-model-tile
own-checks-fails: scan-shift-fails check-vt-fails check-final-fails check-clock-fails check-model-fails

# NETLIST FROM A DATABASE
own-netlist-tile:
	@mkdir -p $(OWN)
	IN_DB=$(TILE_CHECK_DB) OUT_V=$(OWN)/riesa_tile.v \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/write_netlist.tcl > $(OWN)/riesa_tile_netlist.log 2>&1 \
	|| { tail -n 5 $(OWN)/riesa_tile_netlist.log; false; }

own-netlist-top:
	@mkdir -p $(OWN)
	IN_DB=$(TOP_CHECK_DB) OUT_V=$(OWN)/riesa_top.v \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/write_netlist.tcl > $(OWN)/riesa_top_netlist.log 2>&1 \
	|| { tail -n 5 $(OWN)/riesa_top_netlist.log; false; }

# SCAN SHIFT
# Icarus runs the gate-level netlist with cell models from the kit's Liberty.
# The top instantiates the tile netlist eight times.
.PHONY: scan-shift-tile scan-shift-top scan-shift-fails

scan-shift-tile:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/scan_shift.py riesa_tile --netlist $(TILE_CHECK_NETLIST) --chains $(TILE_CHECK_CHAINS) \
	  $(KIT_LIBERTY) --clock clk --out $(OWN)/scan_shift_tile | tee $(OWN)/scan_shift_tile.log

scan-shift-top:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/scan_shift.py riesa_top --netlist $(TOP_CHECK_NETLIST) --netlist $(TILE_CHECK_NETLIST) \
	  --chains $(TOP_CHECK_CHAINS) --tile-chains $(TILE_CHECK_CHAINS) \
	  $(KIT_LIBERTY) --clock clk --clock reg_clk --out $(OWN)/scan_shift_top | tee $(OWN)/scan_shift_top.log

# The check must fail, and name chain 3, when one shift input of that chain is tied low.
scan-shift-fails:
	$(call expect_failure,$(OWN)/scan_link_broken.log,\
	  $(PYTHON) scripts/scan_shift.py riesa_tile --netlist $(TILE_CHECK_NETLIST) --chains $(TILE_CHECK_CHAINS) \
	  $(KIT_LIBERTY) --clock clk --edit tests/cases/scan_link_broken.txt --out $(OWN)/scan_link_broken,\
	  ^FAIL chain 3: )

# SLVT SHARE
.PHONY: check-vt-tile check-vt-top check-vt-fails

check-vt-tile:
	$(PYTHON) scripts/check_vt.py riesa_tile --netlist $(TILE_CHECK_NETLIST) $(CHECK_CELL_LEFS)

check-vt-top:
	$(PYTHON) scripts/check_vt.py riesa_top --netlist $(TOP_CHECK_NETLIST) --netlist $(TILE_CHECK_NETLIST) $(CHECK_CELL_LEFS)

# three SLVT cells of ten, with a tap and fill cells that do not count
check-vt-fails:
	$(call expect_failure,$(OWN)/vt_share_high.log,\
	  $(PYTHON) scripts/check_vt.py vt_share_high --netlist tests/cases/vt_share_high.v $(CHECK_CELL_LEFS),\
	  ^FAIL SLVT share of vt_share_high: 30.0%)

# FINAL FLOORPLAN
.PHONY: check-final-tile check-final-top check-final-fails

check-final-tile:
	$(PYTHON) scripts/check_floorplan.py tile $(TILE_CHECK_DEF) $(CHECK_LEFS) $(TILE_CHECK_SETTINGS) --final

check-final-top:
	$(PYTHON) scripts/check_floorplan.py top $(TOP_CHECK_DEF) $(CHECK_LEFS) --lef $(TOP_TILE_ABSTRACT) --final

# The east column of tiles stands 4.32 um too far east.
check-final-fails:
	$(call expect_failure,$(OWN)/top_channel_wide.log,\
	  $(PYTHON) scripts/check_floorplan.py top tests/cases/top_channel_wide.def --lef tests/cases/riesa_tile_outline.lef --final,\
	  ^FAIL channel widths: .*over: \[.row channel 2-3.\])

# CLOCK TREE
# Mode func at SS and FF, each corner in its own sta session with its own
# parasitics. At the top the tiles are timed by their Liberty views.
.PHONY: check-clock-tile check-clock-top check-clock-fails

clock_liberty = $(addprefix --liberty SS:,$(SLOW_LIBS)) $(addprefix --liberty FF:,$(FAST_LIBS))

check-clock-tile:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/check_clock.py riesa_tile --level tile --netlist $(TILE_CHECK_NETLIST) \
	  --sdc constraints/riesa_tile/func.sdc --spef SS:$(TILE_CHECK_SPEF_SS) --spef FF:$(TILE_CHECK_SPEF_FF) \
	  $(clock_liberty) --clock clk --sta $(STA) --threads $(THREADS) --out $(OWN)/clock_tile | tee $(OWN)/clock_tile.log

check-clock-top:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/check_clock.py riesa_top --level top --netlist $(TOP_CHECK_NETLIST) \
	  --sdc constraints/riesa_top/func.sdc --spef SS:$(TOP_CHECK_SPEF_SS) --spef FF:$(TOP_CHECK_SPEF_FF) \
	  $(clock_liberty) --clock clk --clock reg_clk --macro-pin riesa_tile/clk \
	  --macro-model SS:$(TILE_LIB_SLOW) --macro-model FF:$(TILE_LIB_FAST) \
	  --block-design riesa_tile --block-netlist $(TILE_CHECK_NETLIST) --block-sdc $(TILE_CHECK_MODEL_SDC) \
	  --block-spef SS:$(TILE_CHECK_SPEF_SS) --block-spef FF:$(TILE_CHECK_SPEF_FF) \
	  --sta $(STA) --threads $(THREADS) --out $(OWN)/clock_top | tee $(OWN)/clock_top.log

# One branch of the case drives its three registers through a 1.6 kohm, 60 fF
# wire. In the second parasitics the free branches are short and one of the
# two registers behind the clock gate hangs on a 1.6 kohm, 30 fF wire.
check-clock-fails:
	$(call expect_failure,$(OWN)/clock_long_wire.log,\
	  $(PYTHON) scripts/check_clock.py clock_long_wire --level tile --netlist tests/cases/clock_long_wire.v \
	  --sdc tests/cases/clock_long_wire.sdc --spef SS:tests/cases/clock_long_wire.spef \
	  --spef FF:tests/cases/clock_long_wire.spef $(clock_liberty) --clock clk --sta $(STA) --threads $(THREADS) \
	  --out $(OWN)/clock_long_wire,\
	  ^FAIL SS clk skew: )
	$(call expect_failure,$(OWN)/clock_gate_wire.log,\
	  $(PYTHON) scripts/check_clock.py clock_long_wire --level tile --netlist tests/cases/clock_long_wire.v \
	  --sdc tests/cases/clock_long_wire.sdc --spef SS:tests/cases/clock_gate_wire.spef \
	  --spef FF:tests/cases/clock_gate_wire.spef $(clock_liberty) --clock clk --sta $(STA) --threads $(THREADS) \
	  --out $(OWN)/clock_gate_wire,\
	  ^FAIL SS clk group gate: )

# TIMING MODEL
# The tile's Liberty views against the tile's own timing at the same corner,
# from its final netlist and parasitics with the constraints that wrote them.
# The figures of every pin go to model_SS.tsv and model_FF.tsv.
.PHONY: check-model-tile check-model-fails

check-model-tile:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/check_model.py riesa_tile --netlist $(TILE_CHECK_NETLIST) --sdc $(TILE_CHECK_MODEL_SDC) \
	  --view SS:$(TILE_LIB_SLOW) --view FF:$(TILE_LIB_FAST) --spef SS:$(TILE_CHECK_SPEF_SS) --spef FF:$(TILE_CHECK_SPEF_FF) \
	  $(clock_liberty) --sta $(STA) --threads $(THREADS) --out $(OWN)/model_tile | tee $(OWN)/model_tile.log

# The slow view promises 20 ps less setup at in_data[79] than the tile needs.
check-model-fails:
	$(call expect_failure,$(OWN)/model_setup_shifted.log,\
	  $(PYTHON) scripts/check_model.py riesa_tile --netlist $(TILE_CHECK_NETLIST) --sdc $(TILE_CHECK_MODEL_SDC) \
	  --view SS:$(TILE_LIB_SLOW) --spef SS:$(TILE_CHECK_SPEF_SS) $(clock_liberty) --edit tests/cases/model_setup_shifted.txt \
	  --sta $(STA) --threads $(THREADS) --out $(OWN)/model_setup_shifted,\
	  ^FAIL SS setup: .* -20.00 ps at in_data\[79\] rise)
