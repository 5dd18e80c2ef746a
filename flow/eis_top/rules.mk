# eis_top build

TOP_DESIGN ?= designs/eis_top.json
TOP := build/eis_top

# Every OpenROAD step of the top runs on the same 6 threads, and detailed
# routing and the ECO round, whose routing works over the whole die, on 10,
# so that a rerun repeats its result
TOP_THREADS := 6
TOP_ROUTE_THREADS := 10

# The tile is a black box here, timed by its views, so its own RTL stays out
TOP_RTL := $(filter-out rtl/tile/eis_tile.sv,$(shell $(PYTHON) flow/common/design_files.py $(TOP_DESIGN)))
top_env := BLOCK=eis_top BUILD_DIR=$(TOP)
top_setup := $(common_tcl) flow/eis_top/setup.tcl flow/eis_top/eis_top.func.sdc flow/eis_top/eis_top.shift.sdc /opt/signoff/sdc.tcl

# Tile views. Synthesis reads the placed tile's abstract, so that CI never
# routes the tile. The floorplan and every stage through detailed routing
# read the views named by TOP_BUILD_VIEWS, by default those of the tile's
# clock stage, so that the top builds while the tile routes. The ECO round,
# the final stage and the hand-off views read those named by
# TOP_TILE_VIEWS, by default the routed tile's, so that the top is repaired
# and timed on the tile as it is delivered.
TOP_BUILD_VIEWS ?= build/eis_tile/clock_views
TOP_TILE_VIEWS ?= build/eis_tile/views
tile_view_env = EIS_TILE_LEF=$(1)/eis_tile.lef \
  EIS_TILE_LIB_SLOW=$(1)/eis_tile_slow.lib \
  EIS_TILE_LIB_TYPICAL=$(1)/eis_tile_typical.lib \
  EIS_TILE_LIB_FAST=$(1)/eis_tile_fast.lib
top_build_views := $(TOP_BUILD_VIEWS)/eis_tile.lef $(foreach corner,slow typical fast,$(TOP_BUILD_VIEWS)/eis_tile_$(corner).lib)
top_build_env := $(top_env) THREADS=$(TOP_THREADS) $(call tile_view_env,$(TOP_BUILD_VIEWS))
top_tile_lef := $(TOP_TILE_VIEWS)/eis_tile.lef
top_tile_libs := $(foreach corner,slow typical fast,$(TOP_TILE_VIEWS)/eis_tile_$(corner).lib)
top_tile_gds := $(TOP_TILE_VIEWS)/eis_tile.gds
top_views := $(top_tile_lef) $(top_tile_libs)
top_flow_env := $(top_env) THREADS=$(TOP_THREADS) $(call tile_view_env,$(TOP_TILE_VIEWS))

# Synthesis
# The stamp hashes the RTL that the design file lists, not the design file,
# whose bench runs synthesis does not read
$(TOP)/1_synth.sum: $(EIS_TILE_LIB_SLOW) FORCE
	@$(checksum) $@ $(TOP_RTL) $(EIS_TILE_LIB_SLOW) flow/common/platform.tcl flow/common/synth.tcl flow/eis_top/synth.tcl

$(TOP)/1_synth.v: $(TOP)/1_synth.sum
	@$(run) eis_top/1_synth $(TOP)/logs/1_synth.log \
	  env $(top_env) RTL_FILES="$(TOP_RTL)" SYNTH_NETLIST=$@.tmp $(YOSYS) -q -l $(TOP)/logs/1_synth.yosys.log -c flow/eis_top/synth.tcl
	@mv $@.tmp $@
	@grep -E ' cells$$|Chip area' $(TOP)/reports/synth_stat.txt

# Floorplan, macros, pins, fences and power grid
$(TOP)/2_floorplan.sum: $(top_build_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_build_views) flow/common/scan.tcl flow/eis_top/floorplan.tcl flow/eis_top/macros.tcl \
	  flow/eis_top/pins.tcl flow/eis_top/fences.tcl flow/eis_top/pdn.tcl

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP)/2_floorplan.sum
	@$(run) eis_top/2_floorplan $(TOP)/logs/2_floorplan.log \
	  env $(top_build_env) $(openroad_run) flow/eis_top/floorplan.tcl

# Placement with scan stitching. The layout picture needs Qt, which runs
# here without a display.
$(TOP)/3_place.sum: $(top_build_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_build_views) flow/common/scan.tcl flow/eis_top/scan.tcl flow/eis_top/place.tcl \
	  flow/eis_top/report_regions.tcl

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP)/3_place.sum
	@$(run) eis_top/3_place $(TOP)/logs/3_place.log \
	  env $(top_build_env) QT_QPA_PLATFORM=offscreen $(openroad_run) flow/eis_top/place.tcl

# Clock tree and timing repair
$(TOP)/4_clock.sum: $(top_build_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_build_views) flow/eis_top/scan.tcl flow/eis_top/scan_check.tcl flow/eis_top/clock.tcl flow/eis_top/clock_tree.tcl \
	  flow/common/clock_balance.tcl

$(TOP)/4_clock.odb: $(TOP)/3_place.odb $(TOP)/4_clock.sum
	@$(run) eis_top/4_clock $(TOP)/logs/4_clock.log \
	  env $(top_build_env) $(openroad_run) flow/eis_top/clock.tcl

# Global routing with repair, then detailed routing
$(TOP)/5_2_repair.sum: $(top_build_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_build_views) flow/eis_top/scan.tcl flow/eis_top/clock_tree.tcl flow/common/clock_balance.tcl \
	  flow/eis_top/global_route.tcl

$(TOP)/5_2_repair.odb: $(TOP)/4_clock.odb $(TOP)/5_2_repair.sum
	@$(run) eis_top/5_2_repair $(TOP)/logs/5_2_repair.log \
	  env $(top_build_env) $(openroad_run) flow/eis_top/global_route.tcl

$(TOP)/5_route.sum: $(top_build_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_build_views) flow/eis_top/route.tcl

$(TOP)/5_route.odb: $(TOP)/5_2_repair.odb $(TOP)/5_route.sum
	@$(run) eis_top/5_route $(TOP)/logs/5_route.log \
	  env $(top_build_env) THREADS=$(TOP_ROUTE_THREADS) $(openroad_run) flow/eis_top/route.tcl

# The table of routing iterations is a target of its own, so that a failing
# table leaves the routed database in place
$(TOP)/reports/5_route.iterations.txt: $(TOP)/5_route.odb flow/checks/route_iterations.py
	@$(PYTHON) flow/checks/route_iterations.py $(TOP)/logs/5_route.log --reports "$(TOP)/reports/5_route_drc*" > $@.tmp
	@mv $@.tmp $@
	@cat $@

# ECO round on the routed database, timed with extracted parasitics
$(TOP)/5_eco.sum: $(top_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_views) flow/eis_top/scan.tcl flow/common/eco.tcl flow/eis_top/eco.tcl

$(TOP)/5_eco.odb: $(TOP)/5_route.odb $(TOP)/5_eco.sum
	@$(run) eis_top/5_eco $(TOP)/logs/5_eco.log \
	  env $(top_flow_env) THREADS=$(TOP_ROUTE_THREADS) $(openroad_run) flow/eis_top/eco.tcl

# Clock and timing rounds on the first round's extraction: the clock
# round mends clock slew at TT and late tiles, and the timing round then
# repairs setup and hold on wires that include the new clock nets
top_round_inputs := $(top_setup) $(top_views) flow/eis_top/scan.tcl flow/common/eco.tcl flow/eis_top/clock_tree.tcl \
  flow/common/clock_balance.tcl flow/eis_top/eco_rounds.tcl

$(TOP)/5_eco_clock.sum: $(top_views) FORCE
	@$(checksum) $@ $(top_round_inputs)

$(TOP)/5_eco_clock.odb: $(TOP)/5_eco.odb $(TOP)/5_eco_clock.sum
	@$(run) eis_top/5_eco_clock $(TOP)/logs/5_eco_clock.log \
	  env $(top_flow_env) THREADS=$(TOP_ROUTE_THREADS) ECO_ROUND=clock ECO_INPUT=5_eco ECO_STAGE=5_eco_clock \
	  $(openroad_run) flow/eis_top/eco_rounds.tcl

$(TOP)/5_eco_timing.sum: $(top_views) FORCE
	@$(checksum) $@ $(top_round_inputs)

$(TOP)/5_eco_timing.odb: $(TOP)/5_eco_clock.odb $(TOP)/5_eco_timing.sum
	@$(run) eis_top/5_eco_timing $(TOP)/logs/5_eco_timing.log \
	  env $(top_flow_env) THREADS=$(TOP_ROUTE_THREADS) ECO_ROUND=timing ECO_INPUT=5_eco_clock ECO_STAGE=5_eco_timing \
	  $(openroad_run) flow/eis_top/eco_rounds.tcl

# Last round: the timing that the timing round left, and the nets that its
# router left with markers against a macro's edge, routed again around a
# blockage at that edge
$(TOP)/5_eco_last.sum: $(top_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_views) flow/common/eco.tcl flow/eis_top/eco_last.tcl

$(TOP)/5_eco_last.odb: $(TOP)/5_eco_timing.odb $(TOP)/5_eco_last.sum
	@$(run) eis_top/5_eco_last $(TOP)/logs/5_eco_last.log \
	  env $(top_flow_env) THREADS=$(TOP_ROUTE_THREADS) $(openroad_run) flow/eis_top/eco_last.tcl

top_sram_lefs := $(foreach name,fakeram_256x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(name).lef)

# Fill, final database, netlist, DEF and GDS with the tile's layout merged
$(TOP)/6_final.sum: $(top_views) $(top_tile_gds) FORCE
	@$(checksum) $@ $(top_setup) $(top_views) $(top_tile_gds) flow/eis_top/scan.tcl flow/eis_top/scan_check.tcl flow/eis_top/final.tcl flow/eis_top/clock_tree.tcl \
	  flow/common/clock_balance.tcl flow/eis_top/stream.py

$(TOP)/6_final.odb: $(TOP)/5_eco_last.odb $(TOP)/6_final.sum
	@$(run) eis_top/6_final $(TOP)/logs/6_final.log \
	  env $(top_flow_env) $(openroad_run) flow/eis_top/final.tcl

$(TOP)/6_final.v $(TOP)/6_final.def $(TOP)/6_final.sdc: $(TOP)/6_final.odb

# Stream in a rule of its own, so that a failed merge keeps the final
# database. KLayout takes the output format from the file's extension.
$(TOP)/6_final.gds: $(TOP)/6_final.odb
	@$(run) eis_top/6_stream $(TOP)/logs/6_stream.log \
	  klayout -b -zz -r flow/eis_top/stream.py \
	    -rd design_def=$(TOP)/6_final.def -rd top=eis_top -rd gds_out=$(TOP)/6_final.tmp.gds \
	    -rd lefs="$(top_tile_lef) $(top_sram_lefs)" -rd gds_in="$(top_tile_gds)"
	@mv $(TOP)/6_final.tmp.gds $@

# Hand-off views: each timing view and its parasitics in a session of one
# corner
TOP_VIEWS := $(TOP)/views
top_handoff := $(TOP_VIEWS)/eis_top.gds $(TOP_VIEWS)/eis_top.lef $(TOP_VIEWS)/eis_top.v $(TOP_VIEWS)/eis_top.pg.v \
  $(TOP_VIEWS)/eis_top.sdc $(TOP_VIEWS)/eis_top.shift.sdc \
  $(foreach corner,slow typical fast,$(TOP_VIEWS)/eis_top_$(corner).lib $(TOP_VIEWS)/eis_top_$(corner).spef)

$(TOP)/views.sum: $(top_views) FORCE
	@$(checksum) $@ $(top_setup) $(top_views) flow/eis_top/views.tcl flow/eis_top/views_shift.tcl

$(TOP_VIEWS)/eis_top.lef: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/views.sum
	@mkdir -p $(TOP_VIEWS)
	@for corner in slow typical fast; do \
	  $(run) eis_top/views_$$corner $(TOP)/logs/views_$$corner.log \
	    env $(top_flow_env) CORNER=$$corner $(openroad_run) flow/eis_top/views.tcl || exit 1; \
	done
	@$(run) eis_top/views_shift $(TOP)/logs/views_shift.log \
	  env $(top_flow_env) $(openroad_run) flow/eis_top/views_shift.tcl
	@cp $(TOP)/6_final.gds $(TOP_VIEWS)/eis_top.gds

$(filter-out $(TOP_VIEWS)/eis_top.lef,$(top_handoff)): $(TOP_VIEWS)/eis_top.lef

.PHONY: top-synth top-floorplan top-place top-clock top-global top-route top-eco top-final top-views top-early clean-top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-clock: $(TOP)/4_clock.odb
top-global: $(TOP)/5_2_repair.odb
top-route: $(TOP)/5_route.odb $(TOP)/reports/5_route.iterations.txt
top-eco: $(TOP)/5_eco_last.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/reports/5_route.iterations.txt
top-views: $(top_handoff)

# The top's constraints against its synthesized netlist
top-early: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/eis_top.toml --early $(TOP)/1_synth.v -j $(THREADS)

clean-top:
	rm -rf $(TOP)
