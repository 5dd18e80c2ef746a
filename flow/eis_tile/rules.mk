# eis_tile build

TILE_DESIGN ?= designs/eis_tile.json
TILE := build/eis_tile
TILE_RTL := $(shell $(PYTHON) flow/common/design_files.py $(TILE_DESIGN))
tile_env := BLOCK=eis_tile BUILD_DIR=$(TILE)
common_tcl := flow/common/platform.tcl flow/common/setup.tcl
tile_setup := $(common_tcl) flow/eis_tile/setup.tcl flow/eis_tile/eis_tile.sdc /opt/signoff/sdc.tcl

$(TILE)/1_synth.sum: FORCE
	@$(checksum) $@ $(TILE_DESIGN) $(TILE_RTL) flow/common/platform.tcl flow/common/synth.tcl flow/eis_tile/synth.tcl

$(TILE)/1_synth.v: $(TILE)/1_synth.sum
	@$(run) eis_tile/1_synth $(TILE)/logs/1_synth.log \
	  env $(tile_env) RTL_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@.tmp $(YOSYS) -q -l $(TILE)/logs/1_synth.yosys.log -c flow/eis_tile/synth.tcl
	@mv $@.tmp $@
	@cat $(TILE)/reports/synth_units.txt

$(TILE)/2_floorplan.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/scan.tcl flow/eis_tile/floorplan.tcl flow/eis_tile/pins.tcl flow/eis_tile/pdn.tcl

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(TILE)/2_floorplan.sum
	@$(run) eis_tile/2_floorplan $(TILE)/logs/2_floorplan.log \
	  env $(tile_env) THREADS=$(THREADS) $(openroad_run) flow/eis_tile/floorplan.tcl

$(TILE)/3_place.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/scan.tcl flow/eis_tile/slices.tcl flow/eis_tile/place.tcl

$(TILE)/3_place.odb: $(TILE)/2_floorplan.odb $(TILE)/3_place.sum
	@$(run) eis_tile/3_place $(TILE)/logs/3_place.log \
	  env $(tile_env) THREADS=$(PLACE_THREADS) $(openroad_run) flow/eis_tile/place.tcl

$(TILE)/4_clock.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/eis_tile/clock.tcl

$(TILE)/4_clock.odb: $(TILE)/3_place.odb $(TILE)/4_clock.sum
	@$(run) eis_tile/4_clock $(TILE)/logs/4_clock.log \
	  env $(tile_env) THREADS=$(PLACE_THREADS) $(openroad_run) flow/eis_tile/clock.tcl

# Abstract of the placed tile, for the top's synthesis and early checks
TILE_ABSTRACT := $(TILE)/abstract
export EIS_TILE_LEF := $(TILE_ABSTRACT)/eis_tile.lef
export EIS_TILE_LIB_SLOW := $(TILE_ABSTRACT)/eis_tile_slow.lib
export EIS_TILE_LIB_TYPICAL := $(TILE_ABSTRACT)/eis_tile_typical.lib
export EIS_TILE_LIB_FAST := $(TILE_ABSTRACT)/eis_tile_fast.lib

$(TILE)/abstract.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/eis_tile/abstract.tcl

$(EIS_TILE_LEF): $(TILE)/3_place.odb $(TILE)/abstract.sum
	@$(run) eis_tile/abstract_slow $(TILE)/logs/abstract_slow.log \
	  env $(tile_env) THREADS=$(THREADS) CORNER=slow ABSTRACT_SOURCE=$(TILE)/3_place.odb $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/abstract_typical $(TILE)/logs/abstract_typical.log \
	  env $(tile_env) THREADS=$(THREADS) CORNER=typical ABSTRACT_SOURCE=$(TILE)/3_place.odb $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/abstract_fast $(TILE)/logs/abstract_fast.log \
	  env $(tile_env) THREADS=$(THREADS) CORNER=fast ABSTRACT_SOURCE=$(TILE)/3_place.odb $(openroad_run) flow/eis_tile/abstract.tcl

$(EIS_TILE_LIB_SLOW) $(EIS_TILE_LIB_TYPICAL) $(EIS_TILE_LIB_FAST): $(EIS_TILE_LEF)

.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-abstract tile-checks tile-early
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-clock: $(TILE)/4_clock.odb
tile-abstract: $(EIS_TILE_LEF)

# Project checks of the placed tile
tile-checks: $(TILE)/3_place.odb
	@$(run) eis_tile/slice_check $(TILE)/logs/slice_check.log \
	  env $(tile_env) CHECK_DATABASE=$(TILE)/3_place.odb $(openroad_run) flow/checks/slice_check.tcl
	@$(run) eis_tile/floorplan_check $(TILE)/logs/floorplan_check.log \
	  env $(tile_env) CHECK_DATABASE=$(TILE)/3_place.odb $(openroad_run) flow/checks/floorplan_check.tcl

tile-early: $(TILE)/3_place.odb
	$(SIGNOFF) run signoff/eis_tile.toml --early $(TILE)/3_place.odb -j $(THREADS)

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)
