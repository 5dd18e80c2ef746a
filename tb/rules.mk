# Scan shift, four-state reset and latency simulations

SIM := build/sims
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
SIM_JOBS ?= 2

# Compile the C++ of the large netlists without optimization, which takes a
# quarter of the time, while runs of up to 14,000 cycles still take minutes.
# Verilator's DFG optimizer is left out, since it slows the conversion of a
# netlist by more than it saves.
verilator_flags := --binary --timing --timescale 1ns/1ps -j $(SIM_JOBS) -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "-s OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# Kit cell models from Liberty, with the clock gates and physical cells added
CELL_MODELS := $(SIM)/cells/asap7_cells.v

$(CELL_MODELS): tb/scan/cell_models.tcl flow/common/platform.tcl
	@mkdir -p $(@D)
	@$(run) sims/cell_models $(SIM)/cells/cell_models.log env CELL_MODELS=$@ $(YOSYS) -q -c tb/scan/cell_models.tcl

# Scan shift

# Netlists after scan stitching. The placed databases serve until the
# hand-off views exist (build/eis_tile/views/eis_tile.v, build/eis_top/views/eis_top.v).
SCAN_TILE_NETLIST ?= $(SIM)/scan/eis_tile_3_place.v
SCAN_TOP_NETLIST ?= $(SIM)/scan/eis_top_3_place.v

$(SIM)/scan/eis_tile_3_place.v: $(TILE)/3_place.odb tb/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@$(run) sims/netlist_tile $(SIM)/scan/netlist_tile.log \
	  env NETLIST_SOURCE=$< NETLIST=$@ $(openroad_run) tb/scan/write_netlist.tcl

$(SIM)/scan/eis_top_3_place.v: $(TOP)/3_place.odb tb/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@$(run) sims/netlist_top $(SIM)/scan/netlist_top.log \
	  env NETLIST_SOURCE=$< NETLIST=$@ $(openroad_run) tb/scan/write_netlist.tcl

SCAN_DIR ?= $(SIM)/scan
scan_sources := rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_128x64.sv tb/scan/scan_tb.sv

# Trace, build and shift one level: $(1) level, $(2) netlists, $(3) the
# Verilator control file of its hierarchical blocks, if any
define scan_level
$(SCAN_DIR)/$(1)/netlists.sum: $(2) FORCE
	@$$(checksum) $$@ $(2)

$(SCAN_DIR)/$(1)/chains.svh: $(SCAN_DIR)/$(1)/netlists.sum tb/scan/chains.tcl
	@mkdir -p $$(@D)
	@$$(run) sims/scan_trace_$(1) $(SCAN_DIR)/$(1)/trace.log \
	  env SCAN_TOP=$(1) SCAN_NETLISTS="$(2)" SCAN_INCLUDE_DIR=$$(@D) $$(openroad_run) tb/scan/chains.tcl

$(SCAN_DIR)/$(1)/obj/Vscan_tb: $(SCAN_DIR)/$(1)/chains.svh $(CELL_MODELS) $(scan_sources) $(3)
	@echo "[sims/scan_build_$(1)] building with Verilator, log in $(SCAN_DIR)/$(1)/build.log"
	@$$(VERILATOR) $$(verilator_flags) --top-module scan_tb -Mdir $$(@D) -o Vscan_tb +incdir+$(SCAN_DIR)/$(1) \
	  $(if $(3),--hierarchical $(3)) $(CELL_MODELS) $(scan_sources) $(2) > $(SCAN_DIR)/$(1)/build.log 2>&1 \
	  || { grep -m 20 %Error $(SCAN_DIR)/$(1)/build.log; exit 1; }
	@grep -h "Verilator: Walltime" $(SCAN_DIR)/$(1)/build.log

.PHONY: sim-scan-$(subst eis_,,$(1))
sim-scan-$(subst eis_,,$(1)): $(SCAN_DIR)/$(1)/obj/Vscan_tb
	@$$(run) sims/scan_$(1) $(SCAN_DIR)/$(1)/run.log $$<
	@grep -q "^scan: PASS" $(SCAN_DIR)/$(1)/run.log
endef

# The top compiles the tile's netlist once as a hierarchical block, which
# halves its build time
$(eval $(call scan_level,eis_tile,$(SCAN_TILE_NETLIST)))
$(eval $(call scan_level,eis_top,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),tb/scan/tile_block.vlt))

.PHONY: sim-scan
sim-scan: sim-scan-tile sim-scan-top

# Four-state reset

# Icarus can't elaborate the coordinate pipeline's unpacked-array
# parameters, so that one module enters as Yosys's elaborated Verilog of the
# same RTL, before any mapping. Icarus can't parse the concurrent assertions
# either, so SYNTHESIS leaves them out; the immediate ones stay.
FOURSTATE_DEFINES ?=
fourstate := $(SIM)/fourstate
coord_pipe_rtl := rtl/eis_pkg.sv rtl/tile/eis_coord_hold.sv rtl/tile/eis_mul16.sv rtl/tile/eis_coord_pipe.sv
fourstate_rtl := $(filter-out rtl/tile/eis_coord_pipe.sv,$(shell $(PYTHON) flow/common/design_files.py designs/eis_top.json)) \
  rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_128x64.sv

$(fourstate)/eis_coord_pipe.v: $(coord_pipe_rtl) tb/fourstate/coord_pipe.tcl $(CELL_MODELS)
	@mkdir -p $(@D)
	@$(run) sims/coord_pipe $(fourstate)/coord_pipe.log \
	  env RTL_FILES="$(coord_pipe_rtl)" CELL_MODELS=$(CELL_MODELS) COORD_PIPE=$@ $(YOSYS) -q -c tb/fourstate/coord_pipe.tcl

.PHONY: sim-fourstate
sim-fourstate: $(fourstate)/eis_coord_pipe.v $(fourstate_rtl) $(CELL_MODELS) tb/fourstate/fourstate_tb.sv
	@echo "[sims/fourstate_build] compiling with Icarus, log in $(fourstate)/build.log"
	@$(IVERILOG) -g2012 -DSYNTHESIS $(FOURSTATE_DEFINES) -o $(fourstate)/fourstate.vvp -s fourstate_tb \
	  $(CELL_MODELS) $(fourstate_rtl) $(fourstate)/eis_coord_pipe.v tb/fourstate/fourstate_tb.sv \
	  > $(fourstate)/build.log 2>&1 || { grep -m 20 -i error $(fourstate)/build.log; exit 1; }
	@$(run) sims/fourstate $(fourstate)/run.log $(VVP) -n $(fourstate)/fourstate.vvp
	@grep -q "^fourstate: PASS" $(fourstate)/run.log

# Latency
LATENCY_ARGS ?=
latency := $(SIM)/latency
latency_sources := $(shell $(PYTHON) flow/common/design_files.py designs/eis_top.json) \
  rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_128x64.sv tb/eis_axi_mem.sv tb/latency/latency_tb.sv

$(latency)/obj/Vlatency_tb: $(latency_sources) $(CELL_MODELS)
	@mkdir -p $(@D)
	@echo "[sims/latency_build] building with Verilator, log in $(latency)/build.log"
	@$(VERILATOR) $(verilator_flags) --assert --top-module latency_tb -Mdir $(@D) -o Vlatency_tb \
	  $(CELL_MODELS) $(latency_sources) > $(latency)/build.log 2>&1 \
	  || { grep -m 20 %Error $(latency)/build.log; exit 1; }
	@grep -h "Verilator: Walltime" $(latency)/build.log

.PHONY: check-latency
check-latency: $(latency)/obj/Vlatency_tb
	@$(run) sims/latency $(latency)/run.log $< $(LATENCY_ARGS)
	@grep -q "^latency: PASS" $(latency)/run.log
