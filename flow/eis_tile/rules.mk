# eis_tile build

TILE_DESIGN ?= designs/eis_tile.json
TILE := build/eis_tile
TILE_RTL := $(shell $(PYTHON) flow/common/design_files.py $(TILE_DESIGN))
tile_env := BLOCK=eis_tile BUILD_DIR=$(TILE)

# Every OpenROAD step of the tile runs on the same 7 threads, so that a
# rerun repeats its result
TILE_THREADS := 7

# Detailed routing and the ECO round, which take most of the run, get 14:
# in make signoff nothing else runs beside them, since the top waits for
# the routed tile's views
TILE_ROUTE_THREADS := 14
common_tcl := flow/common/platform.tcl flow/common/setup.tcl
tile_setup := $(common_tcl) flow/eis_tile/setup.tcl flow/eis_tile/eis_tile.sdc /opt/signoff/sdc.tcl

# The stamp hashes the RTL that the design file lists, not the design file,
# whose bench runs synthesis does not read
$(TILE)/1_synth.sum: FORCE
	@$(checksum) $@ $(TILE_RTL) flow/common/platform.tcl flow/common/synth.tcl flow/eis_tile/synth.tcl

$(TILE)/1_synth.v: $(TILE)/1_synth.sum
	@$(run) eis_tile/1_synth $(TILE)/logs/1_synth.log \
	  env $(tile_env) RTL_FILES="$(TILE_RTL)" SYNTH_NETLIST=$@.tmp $(YOSYS) -q -l $(TILE)/logs/1_synth.yosys.log -c flow/eis_tile/synth.tcl
	@mv $@.tmp $@
	@cat $(TILE)/reports/synth_units.txt

$(TILE)/2_floorplan.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/scan.tcl flow/eis_tile/floorplan.tcl flow/eis_tile/pins.tcl flow/eis_tile/pdn.tcl

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(TILE)/2_floorplan.sum
	@$(run) eis_tile/2_floorplan $(TILE)/logs/2_floorplan.log \
	  env $(tile_env) THREADS=$(TILE_THREADS) $(openroad_run) flow/eis_tile/floorplan.tcl

$(TILE)/3_1_global.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/scan.tcl flow/eis_tile/slices.tcl flow/eis_tile/global_place.tcl

$(TILE)/3_1_global.odb: $(TILE)/2_floorplan.odb $(TILE)/3_1_global.sum
	@$(run) eis_tile/3_1_global $(TILE)/logs/3_1_global.log \
	  env $(tile_env) THREADS=$(TILE_THREADS) $(openroad_run) flow/eis_tile/global_place.tcl

$(TILE)/3_place.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/report.tcl flow/eis_tile/place.tcl

$(TILE)/3_place.odb: $(TILE)/3_1_global.odb $(TILE)/3_place.sum
	@$(run) eis_tile/3_place $(TILE)/logs/3_place.log \
	  env $(tile_env) THREADS=$(TILE_THREADS) $(openroad_run) flow/eis_tile/place.tcl

$(TILE)/4_clock.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/report.tcl flow/common/scan_order.tcl flow/common/clock_balance.tcl \
	  flow/eis_tile/clock.tcl

$(TILE)/4_clock.odb: $(TILE)/3_place.odb $(TILE)/4_clock.sum
	@$(run) eis_tile/4_clock $(TILE)/logs/4_clock.log \
	  env $(tile_env) THREADS=$(TILE_THREADS) $(openroad_run) flow/eis_tile/clock.tcl

$(TILE)/5_1_global.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/report.tcl flow/eis_tile/global_route.tcl

$(TILE)/5_1_global.odb: $(TILE)/4_clock.odb $(TILE)/5_1_global.sum
	@$(run) eis_tile/5_1_global $(TILE)/logs/5_1_global.log \
	  env $(tile_env) THREADS=$(TILE_THREADS) $(openroad_run) flow/eis_tile/global_route.tcl

# The routed tile's picture needs Qt, which runs here without a display
$(TILE)/5_route.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/report.tcl flow/eis_tile/route.tcl

$(TILE)/5_route.odb: $(TILE)/5_1_global.odb $(TILE)/5_route.sum
	@$(run) eis_tile/5_route $(TILE)/logs/5_route.log \
	  env $(tile_env) THREADS=$(TILE_ROUTE_THREADS) QT_QPA_PLATFORM=offscreen $(openroad_run) flow/eis_tile/route.tcl

# The table of routing iterations is a target of its own, so that a failing
# table leaves the routed database in place. In run signoff-1 the table
# failed inside the routing recipe, and make deleted a database that had
# taken 3 hours 45 minutes.
$(TILE)/reports/5_route.iterations.txt: $(TILE)/5_route.odb flow/checks/route_iterations.py
	@$(PYTHON) flow/checks/route_iterations.py $(TILE)/logs/5_route.log --reports "$(TILE)/reports/5_route.drc*" > $@.tmp
	@mv $@.tmp $@
	@cat $@

# The ECO round repairs slew, setup and hold on the routed tile's extracted
# parasitics. TILE_ECO names its change, and an empty one skips the round.
TILE_ECO ?= flow/eis_tile/eco_timing.tcl
tile_routed := $(if $(TILE_ECO),$(TILE)/5_eco.odb,$(TILE)/5_route.odb)

$(TILE)/5_eco.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/report.tcl flow/common/eco.tcl flow/eis_tile/eco.tcl $(TILE_ECO)

$(TILE)/5_eco.odb: $(TILE)/5_route.odb $(TILE)/5_eco.sum
	@$(run) eis_tile/5_eco $(TILE)/logs/5_eco.log \
	  env $(tile_env) THREADS=$(TILE_ROUTE_THREADS) ECO_START=$(TILE)/5_route.odb ECO_SCRIPT=$(TILE_ECO) ECO_OUT=$@ \
	  $(openroad_run) flow/eis_tile/eco.tcl

$(TILE)/6_final.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/common/report.tcl flow/eis_tile/final.tcl

$(TILE)/6_final.odb: $(tile_routed) $(TILE)/6_final.sum
	@$(run) eis_tile/6_final $(TILE)/logs/6_final.log \
	  env $(tile_env) THREADS=$(TILE_THREADS) FINAL_SOURCE=$(tile_routed) $(openroad_run) flow/eis_tile/final.tcl

$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.pg.v $(TILE)/6_final.sdc: $(TILE)/6_final.odb

# Stream the GDS with KLayout, the kit's cell layouts as instances and the
# platform's layer map. The technology file finds its LEFs relative to the
# DEF's real folder, so both are given by their real paths.
asap7_dir := $(FLOW_HOME)/platforms/asap7
asap7_lefs := $(asap7_dir)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(asap7_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
asap7_gds := $(foreach vt,L R SL,$(asap7_dir)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/6_final.gds: $(TILE)/6_final.odb $(TILE)/6_final.def
	@$(run) eis_tile/6_stream $(TILE)/logs/6_stream.log bash -c '\
	  dir=$$(readlink -f $(TILE)) && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(asap7_dir)/KLayout/asap7.lyt \
	    --output $$dir/klayout.lyt --lef-files $(asap7_lefs) --reference-dir $$dir && \
	  klayout -zz -rd design_name=eis_tile -rd in_def=$$dir/6_final.def -rd in_files="$(asap7_gds)" \
	    -rd seal_file= -rd out_file=$$dir/6_final.tmp.gds -rd tech_file=$$dir/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py'
	@mv $(TILE)/6_final.tmp.gds $@

# Abstract of the placed tile, for the top's synthesis and early checks
TILE_ABSTRACT := $(TILE)/abstract
export EIS_TILE_LEF := $(TILE_ABSTRACT)/eis_tile.lef
export EIS_TILE_LIB_SLOW := $(TILE_ABSTRACT)/eis_tile_slow.lib
export EIS_TILE_LIB_TYPICAL := $(TILE_ABSTRACT)/eis_tile_typical.lib
export EIS_TILE_LIB_FAST := $(TILE_ABSTRACT)/eis_tile_fast.lib

$(TILE)/abstract.sum: FORCE
	@$(checksum) $@ $(tile_setup) flow/eis_tile/abstract.tcl

abstract_env = $(tile_env) THREADS=$(TILE_THREADS) ABSTRACT_SOURCE=$(TILE)/3_place.odb ABSTRACT_DIR=$(TILE_ABSTRACT) \
  PARASITICS=estimated ABSTRACT_CLOCK=ideal

$(EIS_TILE_LEF): $(TILE)/3_place.odb $(TILE)/abstract.sum
	@$(run) eis_tile/abstract_slow $(TILE)/logs/abstract_slow.log \
	  env $(abstract_env) CORNER=slow $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/abstract_typical $(TILE)/logs/abstract_typical.log \
	  env $(abstract_env) CORNER=typical $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/abstract_fast $(TILE)/logs/abstract_fast.log \
	  env $(abstract_env) CORNER=fast $(openroad_run) flow/eis_tile/abstract.tcl

$(EIS_TILE_LIB_SLOW) $(EIS_TILE_LIB_TYPICAL) $(EIS_TILE_LIB_FAST): $(EIS_TILE_LEF)

# Views of the tile's clock stage, with its tree, on wire parasitics
# estimated from the placement. The top builds on them from its floorplan to
# its detailed route while the tile routes, and times its ECO round and
# final stages on the routed tile's views. The placed tile's abstract cannot
# serve the top's clock stage, since its clk pin carries every flop's load
# (run top-9a). The obstructions cover the die in every view, and the pins
# are placed by script, so the routed tile's LEF matches this one.
TILE_CLOCK_VIEWS := $(TILE)/clock_views
clock_views_env = $(tile_env) THREADS=$(TILE_THREADS) ABSTRACT_SOURCE=$(TILE)/4_clock.odb ABSTRACT_DIR=$(TILE_CLOCK_VIEWS) \
  PARASITICS=estimated ABSTRACT_CLOCK=propagated

$(TILE_CLOCK_VIEWS)/eis_tile.lef: $(TILE)/4_clock.odb $(TILE)/abstract.sum
	@$(run) eis_tile/clock_views_slow $(TILE)/logs/clock_views_slow.log \
	  env $(clock_views_env) CORNER=slow $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/clock_views_typical $(TILE)/logs/clock_views_typical.log \
	  env $(clock_views_env) CORNER=typical $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/clock_views_fast $(TILE)/logs/clock_views_fast.log \
	  env $(clock_views_env) CORNER=fast $(openroad_run) flow/eis_tile/abstract.tcl

$(foreach corner,slow typical fast,$(TILE_CLOCK_VIEWS)/eis_tile_$(corner).lib): $(TILE_CLOCK_VIEWS)/eis_tile.lef

# Hand-off views of the final tile. Each corner's Liberty is written in a
# session of its own, on the routed tile's extracted parasitics.
TILE_VIEWS := $(TILE)/views
views_env = $(tile_env) THREADS=$(TILE_THREADS) ABSTRACT_SOURCE=$(TILE)/6_final.odb ABSTRACT_DIR=$(TILE_VIEWS) \
  PARASITICS=extracted ABSTRACT_CLOCK=propagated

$(TILE_VIEWS)/eis_tile.lef: $(TILE)/6_final.odb $(TILE)/abstract.sum
	@$(run) eis_tile/views_slow $(TILE)/logs/views_slow.log \
	  env $(views_env) CORNER=slow $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/views_typical $(TILE)/logs/views_typical.log \
	  env $(views_env) CORNER=typical $(openroad_run) flow/eis_tile/abstract.tcl
	@$(run) eis_tile/views_fast $(TILE)/logs/views_fast.log \
	  env $(views_env) CORNER=fast $(openroad_run) flow/eis_tile/abstract.tcl

$(foreach corner,slow typical fast,$(TILE_VIEWS)/eis_tile_$(corner).lib $(TILE_VIEWS)/eis_tile_$(corner).spef): \
  $(TILE_VIEWS)/eis_tile.lef

$(TILE_VIEWS)/eis_tile.%: $(TILE)/6_final.%
	@mkdir -p $(TILE_VIEWS)
	cp $< $@

.PHONY: tile-synth tile-floorplan tile-place tile-clock tile-global tile-route tile-final tile-abstract tile-clock-views tile-views
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-place: $(TILE)/3_place.odb
tile-clock: $(TILE)/4_clock.odb
tile-global: $(TILE)/5_1_global.odb
tile-route: $(TILE)/5_route.odb $(TILE)/reports/5_route.iterations.txt
tile-final: $(TILE)/6_final.odb $(TILE)/6_final.gds $(TILE)/reports/5_route.iterations.txt
tile-abstract: $(EIS_TILE_LEF)
tile-clock-views: $(TILE_CLOCK_VIEWS)/eis_tile.lef
tile-views: $(TILE_VIEWS)/eis_tile.lef $(TILE_VIEWS)/eis_tile.v $(TILE_VIEWS)/eis_tile.pg.v $(TILE_VIEWS)/eis_tile.sdc $(TILE_VIEWS)/eis_tile.gds

# Project checks of the placed tile
.PHONY: tile-checks tile-early
tile-checks: $(TILE)/3_place.odb
	@$(run) eis_tile/slice_check $(TILE)/logs/slice_check.log \
	  env $(tile_env) CHECK_DATABASE=$(TILE)/3_place.odb $(openroad_run) flow/checks/slice_check.tcl
	@$(run) eis_tile/floorplan_check $(TILE)/logs/floorplan_check.log \
	  env $(tile_env) CHECK_DATABASE=$(TILE)/3_place.odb $(openroad_run) flow/checks/floorplan_check.tcl

# The same checks of the final tile, after routing and any ECO, and the
# slice check of the routed tile before its ECO round
.PHONY: tile-final-checks
tile-final-checks: $(TILE)/6_final.odb
	@$(run) eis_tile/slice_check_route $(TILE)/logs/slice_check_route.log \
	  env $(tile_env) CHECK_DATABASE=$(TILE)/5_route.odb $(openroad_run) flow/checks/slice_check.tcl
	@$(run) eis_tile/slice_check_final $(TILE)/logs/slice_check_final.log \
	  env $(tile_env) CHECK_DATABASE=$(TILE)/6_final.odb $(openroad_run) flow/checks/slice_check.tcl
	@$(run) eis_tile/floorplan_check_final $(TILE)/logs/floorplan_check_final.log \
	  env $(tile_env) CHECK_DATABASE=$(TILE)/6_final.odb $(openroad_run) flow/checks/floorplan_check.tcl

tile-early: $(TILE)/3_place.odb
	$(SIGNOFF) run signoff/eis_tile.toml --early $(TILE)/3_place.odb -j $(THREADS)

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE)
