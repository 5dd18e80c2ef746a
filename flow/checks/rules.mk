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

# One mode and one corner per session, the four side by side, since each
# takes 13 to 14 minutes (run own-3)
flat-timing:
	@pids=(); \
	for mode in func shift; do \
	  for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; \
	    kit=$${pair#*:}; \
	    rm -f $(CHECKS)/flat_timing/$${mode}_$$corner.rpt; \
	    $(run) checks/flat_$${mode}_$$corner $(CHECKS)/logs/flat_$${mode}_$$corner.log \
	      env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=$(CHECK_PARASITICS) \
	      FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      FLAT_TILE_SPEF=$(TILE_SPEF_DIR)/$$kit.spef FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/$$kit.spef \
	      FLAT_REPORT=$(CHECKS)/flat_timing/$${mode}_$$corner.rpt $(check_sta) flow/checks/flat_timing.tcl > /dev/null & \
	    pids+=($$!); \
	  done; \
	done; \
	status=0; \
	for pid in "$${pids[@]}"; do \
	  wait $$pid || status=1; \
	done; \
	grep -h -E '^(PASS|FAIL|FIGURE) ' $(CHECKS)/logs/flat_*.log; \
	exit $$status

# Hand-off views of both levels: LEF in OpenROAD, GDS in KLayout, the
# netlist, SPEF, SDC and Liberty in sta, and each corner's Liberty timed
# against the level's final netlist and SPEF. The top's Liberty is read over
# the tile's views in VIEWS_TILE_DIR.
VIEWS_TILE_DIR ?= $(TILE)/views
VIEWS_TOP_DIR ?= $(TOP)/views
VIEWS_LEVELS ?= eis_tile eis_top
VIEWS_CORNERS ?= slow typical fast

.PHONY: check-views
check-views:
	@status=0; \
	for level in $(VIEWS_LEVELS); do \
	  case $$level in \
	    eis_tile) dir=$(VIEWS_TILE_DIR); netlist=$(FLAT_TILE_NETLIST); spef_dir=$(TILE_SPEF_DIR); sdc=flow/eis_tile/eis_tile.sdc;; \
	    eis_top) dir=$(VIEWS_TOP_DIR); netlist=$(FLAT_TOP_NETLIST); spef_dir=$(TOP_SPEF_DIR); sdc=flow/eis_top/eis_top.func.sdc;; \
	    *) echo "unknown level $$level"; exit 1;; \
	  esac; \
	  rm -f $(CHECKS)/views/$$level*.rpt; \
	  $(run) checks/views_$${level}_lef $(CHECKS)/logs/views_$${level}_lef.log \
	    env VIEW_LEVEL=$$level VIEW_DIR=$$dir VIEW_REPORT=$(CHECKS)/views/$${level}_layout.rpt \
	    $(check_openroad) flow/checks/views_layout.tcl || status=1; \
	  $(run) checks/views_$${level}_gds $(CHECKS)/logs/views_$${level}_gds.log \
	    klayout -b -r flow/checks/views_gds.py -rd level=$$level -rd gds=$$dir/$$level.gds \
	    -rd layout_report=$(CHECKS)/views/$${level}_layout.rpt || status=1; \
	  $(run) checks/views_$${level}_read $(CHECKS)/logs/views_$${level}_read.log \
	    env VIEW_LEVEL=$$level VIEW_DIR=$$dir VIEW_TILE_DIR=$(VIEWS_TILE_DIR) \
	    VIEW_LAYOUT_REPORT=$(CHECKS)/views/$${level}_layout.rpt $(check_sta) flow/checks/views_read.tcl || status=1; \
	  for corner in $(VIEWS_CORNERS); do \
	    kit=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	    $(run) checks/views_$${level}_$$corner $(CHECKS)/logs/views_$${level}_$$corner.log \
	      env VIEW_LEVEL=$$level VIEW_CORNER=$$corner VIEW_LIB=$$dir/$${level}_$$corner.lib \
	      VIEW_TILE_LIB=$(VIEWS_TILE_DIR)/eis_tile_$$corner.lib VIEW_NETLIST=$$netlist VIEW_SPEF=$$spef_dir/$$kit.spef \
	      VIEW_SDC=$$sdc VIEW_REPORT=$(CHECKS)/views/$${level}_$$corner.rpt $(check_sta) flow/checks/views_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Slice placement and the slice check on a database that you name
.PHONY: slice-place check-slices
slice-place: SLICE_DB ?= $(TILE)/2_floorplan.odb
slice-place: SLICE_OUT ?= $(CHECKS)/slices/placed.odb
slice-place:
	@$(run) checks/slice_place $(CHECKS)/logs/slice_place.log \
	  env SLICE_DB=$(SLICE_DB) SLICE_OUT=$(SLICE_OUT) $(check_openroad) flow/checks/slice_place.tcl

check-slices: SLICE_DB ?= $(TILE_FINAL_DB)
check-slices:
	@$(run) checks/slices $(CHECKS)/logs/slices.log \
	  env CHECK_DATABASE=$(SLICE_DB) $(check_openroad) flow/checks/slice_check.tcl

# Both levels to GDS and views, the sign-off of each, and every own check.
# Every step runs, and the target fails if any step failed. The recipe does
# not name the MAKE variable, so that make -n only prints it.
signoff:
	@SIGNOFF="$(SIGNOFF)" THREADS=$(THREADS) flow/checks/signoff.sh

# Figures of the integration notes from the hand-off views of both levels,
# the top's final DEF and the sign-off reports of both levels. The sta
# sessions run one at a time, and the figures of an earlier run are removed
# first, so that a failed step leaves nothing to be read in its place.
INTEGRATION_SIGNOFF ?= $(SIGNOFF_OUT)/eis_top
INTEGRATION_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/eis_tile
INTEGRATION_DIR := $(CHECKS)/integration

.PHONY: integration-figures
integration-figures:
	@for file in $(TOP)/6_final.def $(INTEGRATION_SIGNOFF)/report.json $(INTEGRATION_TILE_SIGNOFF)/report.json; do \
	  [ -f $$file ] || { echo "FAIL integration figures: $$file does not exist"; exit 1; }; \
	done
	@rm -rf $(INTEGRATION_DIR) $(CHECKS)/integration_figures.txt
	@mkdir -p $(INTEGRATION_DIR)/scan_eis_tile $(INTEGRATION_DIR)/scan_eis_top
	@for corner in slow typical fast; do \
	  for level in eis_tile eis_top; do \
	    $(run) checks/figures_$${level}_$$corner $(INTEGRATION_DIR)/logs/$${level}_$$corner.log \
	      env FIGURES_LEVEL=$$level FIGURES_CORNER=$$corner FIGURES_TOP_DIR=$(TOP_VIEWS) FIGURES_TILE_DIR=$(TILE_VIEWS) \
	      FIGURES_OUTPUT=$(INTEGRATION_DIR)/$${level}_$$corner.txt $(check_sta) flow/checks/integration_figures.tcl || exit 1; \
	  done; \
	done
	@$(run) checks/figures_scan_eis_tile $(INTEGRATION_DIR)/scan_eis_tile.log \
	  env SCAN_TOP=eis_tile SCAN_NETLISTS="$(TILE_VIEWS)/eis_tile.v" SCAN_INCLUDE_DIR=$(INTEGRATION_DIR)/scan_eis_tile \
	  $(check_openroad) tb/scan/chains.tcl
	@$(run) checks/figures_scan_eis_top $(INTEGRATION_DIR)/scan_eis_top.log \
	  env SCAN_TOP=eis_top SCAN_NETLISTS="$(TOP_VIEWS)/eis_top.v $(TILE_VIEWS)/eis_tile.v" SCAN_INCLUDE_DIR=$(INTEGRATION_DIR)/scan_eis_top \
	  $(check_openroad) tb/scan/chains.tcl
	@$(run) checks/figures $(INTEGRATION_DIR)/logs/figures.log \
	  $(PYTHON) flow/checks/integration_figures.py --figures $(INTEGRATION_DIR) --top-views $(TOP_VIEWS) --tile-views $(TILE_VIEWS) \
	  --def $(TOP)/6_final.def --top-report $(INTEGRATION_SIGNOFF)/report.json --tile-report $(INTEGRATION_TILE_SIGNOFF)/report.json \
	  --limits signoff/eis_top.limits.toml --output $(CHECKS)/integration_figures.txt
