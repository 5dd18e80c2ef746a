# Project checks and the full sign-off

CHECKS := build/checks
SIGNOFF_OUT := build/signoff
CHECK_THREADS ?= 2
check_openroad = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
check_sta = sta -no_init -exit -threads $(CHECK_THREADS)

# Databases, netlists and parasitics that the checks judge. The netlists and
# SPEF are the sign-off's own, written from the same final layouts, so that
# their names agree.
UTILIZATION_DB ?= $(TILE)/2_floorplan.odb
TILE_FINAL_DB ?= $(TILE)/6_final.odb
TOP_FINAL_DB ?= $(TOP)/6_final.odb
TILE_LIB_DIR ?= $(TILE)/views
TILE_SPEF_DIR ?= $(SIGNOFF_OUT)/eis_tile/parasitics
TOP_SPEF_DIR ?= $(SIGNOFF_OUT)/eis_top/parasitics
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/eis_tile/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/eis_top/layout/final.v

# Parasitics: spef, or none for development runs on placed or synthesized
# designs. make signoff always sets spef.
CHECK_PARASITICS ?= spef

.PHONY: check-utilization check-channels check-outline check-slvt check-clocks flat-timing signoff

check-utilization:
	@$(run) checks/utilization $(CHECKS)/logs/utilization.log \
	  env CHECK_DATABASE=$(UTILIZATION_DB) $(check_openroad) flow/checks/utilization.tcl

check-channels:
	@$(run) checks/channels $(CHECKS)/logs/channels.log \
	  env CHECK_DATABASE=$(TOP_FINAL_DB) $(check_openroad) flow/checks/channels.tcl

check-outline:
	@$(run) checks/outline $(CHECKS)/logs/outline.log \
	  env CHECK_DATABASE=$(TOP_FINAL_DB) $(check_openroad) flow/checks/outline.tcl

check-slvt:
	@$(run) checks/slvt $(CHECKS)/logs/slvt.log \
	  env TILE_DATABASE=$(TILE_FINAL_DB) TOP_DATABASE=$(TOP_FINAL_DB) $(check_openroad) flow/checks/slvt.tcl

# Each corner checks the tile first, since the top aligns the tiles' trees
# to its own with the tile's insertion delay at that corner
check-clocks:
	@status=0; \
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; \
	  kit=$${pair#*:}; \
	  tile_spef=$(TILE_SPEF_DIR)/$$kit.spef; \
	  top_spef=$(TOP_SPEF_DIR)/$$kit.spef; \
	  if [ "$(CHECK_PARASITICS)" = none ]; then tile_spef=none; top_spef=none; fi; \
	  rm -f $(CHECKS)/clocks/eis_tile_$$corner.txt $(CHECKS)/clocks/eis_top_$$corner.txt; \
	  $(run) checks/clocks_eis_tile_$$corner $(CHECKS)/logs/clocks_eis_tile_$$corner.log \
	    env CHECK_LEVEL=eis_tile CHECK_CORNER=$$corner CHECK_DATABASE=$(TILE_FINAL_DB) CHECK_SPEF=$$tile_spef \
	    CHECK_REPORT=$(CHECKS)/clocks/eis_tile_$$corner.txt $(check_openroad) flow/checks/clocks.tcl || status=1; \
	  $(run) checks/clocks_eis_top_$$corner $(CHECKS)/logs/clocks_eis_top_$$corner.log \
	    env CHECK_LEVEL=eis_top CHECK_CORNER=$$corner CHECK_DATABASE=$(TOP_FINAL_DB) CHECK_SPEF=$$top_spef \
	    CHECK_REPORT=$(CHECKS)/clocks/eis_top_$$corner.txt TILE_CLOCK_REPORT=$(CHECKS)/clocks/eis_tile_$$corner.txt \
	    CHECK_TILE_LIB=$(TILE_LIB_DIR)/eis_tile_$$corner.lib $(check_openroad) flow/checks/clocks.tcl || status=1; \
	done; \
	exit $$status

# One mode and one corner per session
flat-timing:
	@status=0; \
	for mode in func shift; do \
	  for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; \
	    kit=$${pair#*:}; \
	    rm -f $(CHECKS)/flat_timing/$${mode}_$$corner.rpt; \
	    $(run) checks/flat_$${mode}_$$corner $(CHECKS)/logs/flat_$${mode}_$$corner.log \
	      env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=$(CHECK_PARASITICS) \
	      FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      FLAT_TILE_SPEF=$(TILE_SPEF_DIR)/$$kit.spef FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/$$kit.spef \
	      FLAT_REPORT=$(CHECKS)/flat_timing/$${mode}_$$corner.rpt $(check_sta) flow/checks/flat_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Both levels to GDS and views, the sign-off of each, and every own check.
# Every step runs, and the target fails if any step failed. The recipe does
# not name the MAKE variable, so that make -n only prints it.
signoff:
	@SIGNOFF="$(SIGNOFF)" THREADS=$(THREADS) flow/checks/signoff.sh
