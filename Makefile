# ==============================================================================
# Makefile
# Kit, flow and checks of the implied-price engine
# ==============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow

BUILD_DIR := build/ipe
KIT_DIR   := build/kit/asap7
KIT_STAMP := build/kit/asap7.sha256
LOG_DIR   := $(BUILD_DIR)/logs

export FLOW_HOME BUILD_DIR KIT_DIR THREADS

# RTL in the order that design.json gives, else the package first
RTL_FILES ?= $(if $(wildcard design.json),\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),\
  rtl/ipe_pkg.sv $(filter-out rtl/ipe_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# The platform overwrites DONT_USE_CELLS, so the flow's list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(CURDIR)/$(BUILD_DIR)/orfs \
            NUM_CORES=$(THREADS) \
            IPE_RTL_FILES="$(abspath $(RTL_FILES))" \
            DONT_USE_CELLS="$(DONT_USE)"
OPENROAD := env time -f 'elapsed %e s, peak %M kB' openroad -no_init -exit -threads $(THREADS)
SIGNOFF  := signoff run signoff/ipe.toml -j $(THREADS)

FLOW_SDC  := $(addprefix flow/constraints/,ipe_flow.sdc ipe_common.sdc ipe_ports_core.sdc)

.PHONY: all kit check-kit synth floorplan place groute-map image image-final check-floorplan \
        ci-flow ci-early early bench xcheck ci ci-branches clean

all: place groute-map image

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# The kit is rebuilt only when the content of its inputs changes. The stamp
# keeps its date otherwise, so later stages are not redone.
kit: $(KIT_STAMP)

$(KIT_STAMP): FORCE
	@python3 scripts/setup_kit.py $(KIT_DIR)

FORCE:

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage depends on the stamps of its source files, not on the files. A stamp
# is rewritten only when its file's content changes, so a fresh checkout of
# the same sources redoes no stage whose database is still in build/.
STAMP_DIR := build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

.PRECIOUS: $(STAMP_DIR)/%.sha256
$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

check-kit: $(KIT_STAMP)
	scripts/check_kit.sh $(KIT_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(call stamp,$(RTL_FILES)) $(call stamp,flow/config.mk) $(call stamp,flow/scripts/synth.tcl) $(call stamp,flow/scripts/abc.script) $(KIT_STAMP)
	rm -rf $(BUILD_DIR)/orfs
	mkdir -p $(LOG_DIR)
	env time -f 'elapsed %e s, peak %M kB' $(ORFS) synth 2>&1 | tee $(LOG_DIR)/1_synth.log
	cp $(BUILD_DIR)/orfs/results/asap7/ipe/base/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/asap7/ipe/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_3_pdn.odb

LOAD := $(call stamp,flow/scripts/load.tcl $(FLOW_SDC)) $(KIT_STAMP)

$(BUILD_DIR)/2_1_scan.odb: $(BUILD_DIR)/1_synth.v $(call stamp,flow/scripts/scan_replace.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/scan_replace.tcl 2>&1 | tee $(LOG_DIR)/2_1_scan.log

$(BUILD_DIR)/2_2_floorplan.odb: $(BUILD_DIR)/2_1_scan.odb $(call stamp,flow/scripts/floorplan.tcl) \
                                $(call stamp,flow/scripts/macros.tcl) $(call stamp,flow/scripts/pins.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_2_floorplan.log

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_floorplan.odb $(call stamp,flow/scripts/pdn.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_3_pdn.log

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(BUILD_DIR)/3_3_place.odb $(BUILD_DIR)/reports/3_place_timing.rpt

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_3_pdn.odb $(call stamp,flow/scripts/global_place.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global_place.log

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_1_global_place.odb $(call stamp,flow/scripts/scan_stitch.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/3_2_scan_stitch.log

$(BUILD_DIR)/3_3_place.odb: $(BUILD_DIR)/3_2_scan_stitch.odb $(call stamp,flow/scripts/detail_place.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(LOG_DIR)/3_3_place.log

$(BUILD_DIR)/reports/3_place_timing.rpt: $(BUILD_DIR)/3_3_place.odb $(call stamp,flow/scripts/report_place.tcl) \
                                         $(LOAD) $(call stamp,flow/constraints/ipe_func.sdc)
	$(OPENROAD) flow/scripts/report_place.tcl 2>&1 | tee $(LOG_DIR)/3_4_report.log

# ------------------------------------------------------------------------------
# Congestion map and picture
# ------------------------------------------------------------------------------

groute-map: $(BUILD_DIR)/ipe_congestion.png

$(BUILD_DIR)/ipe_congestion.png: $(BUILD_DIR)/3_3_place.odb $(call stamp,flow/scripts/groute_map.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/groute_map.tcl 2>&1 | tee $(LOG_DIR)/4_groute_map.log

image: $(BUILD_DIR)/ipe_placed.png

image-final: $(BUILD_DIR)/ipe_6_final.png

$(BUILD_DIR)/ipe_6_final.png: $(BUILD_DIR)/6_final.odb $(call stamp,flow/scripts/image.tcl)
	IMAGE_STAGE=6_final $(OPENROAD) flow/scripts/image.tcl 2>&1 | tee $(LOG_DIR)/image_final.log

$(BUILD_DIR)/ipe_placed.png: $(BUILD_DIR)/3_3_place.odb $(call stamp,flow/scripts/image.tcl)
	$(OPENROAD) flow/scripts/image.tcl 2>&1 | tee $(LOG_DIR)/image.log

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/3_3_place.odb
	openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(LOG_DIR)/check_floorplan.log

# CI stops once the chains are stitched after global placement, and holds the
# design to its constraints in every mode and to its floorplan.
CI_STAGE := 3_2_scan_stitch

CHECK_MODES := grid flow func capture shift

ci-flow: $(BUILD_DIR)/$(CI_STAGE).odb
	printf '%s\n' $(CHECK_MODES) | xargs -P 5 -I {} sh -c \
	  'CHECK_STAGE=$(CI_STAGE) CHECK_MODE={} openroad -no_init -exit -threads 2 \
	     flow/scripts/check_flow.tcl > $(LOG_DIR)/check_flow_{}.log 2>&1'; \
	status=$$?; \
	cat $(foreach mode,$(CHECK_MODES),$(LOG_DIR)/check_flow_$(mode).log) | tee $(LOG_DIR)/check_flow.log; \
	exit $$status
	CHECK_STAGE=$(CI_STAGE) openroad -no_init -exit -threads $(THREADS) \
	  scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan_ci.log

early: $(BUILD_DIR)/3_3_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_3_place.odb --out build/signoff-early

# Coverage and the mutant draw run with the bench, since every bench run
# passes (from run R25).
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-bench

xcheck:
	scripts/xcheck.sh --out build/xcheck

ci-early: $(BUILD_DIR)/$(CI_STAGE).odb
	$(SIGNOFF) --early $(BUILD_DIR)/$(CI_STAGE).odb --out build/signoff-early

# Test command of the repository. The flow branch runs synthesis through scan
# stitching with the quick global placement (flow/scripts/global_place.tcl) in
# a build folder of its own, beside the kit check, the reset check and the
# bench, then checks every mode, the floorplan and the early sign-off.
CI_BUILD_DIR := build/ci

ci:
	$(MAKE) -j 4 BUILD_DIR=$(CI_BUILD_DIR) IPE_CI=1 ci-branches

ci-branches: check-kit xcheck bench ci-flow ci-early selftest

# The project's own checks on bad and good inputs that need no layout
selftest: $(KIT_STAMP)
	scripts/check_selftest.sh

clean:
	rm -rf $(BUILD_DIR)

# ------------------------------------------------------------------------------
# Timing repair after placement
# ------------------------------------------------------------------------------

.PHONY: repair cts groute route eco final gds views power-sources signoff scan-shift selftest-layout selftest \
        worst-paths

repair: $(BUILD_DIR)/3_4_repair.odb

$(BUILD_DIR)/3_4_repair.odb: $(BUILD_DIR)/3_3_place.odb $(call stamp,flow/scripts/repair_place.tcl) $(LOAD)
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scripts/repair_place.tcl 2>&1 | tee $(LOG_DIR)/3_4_repair.log

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/3_4_repair.odb $(call stamp,flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/clock_wires.tcl) $(LOAD)
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOG_DIR)/4_1_tree.log

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_1_tree.odb $(call stamp,flow/scripts/cts_repair.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/cts_repair.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

groute: $(BUILD_DIR)/5_1_grt.odb

# Repair on the global route's parasitics (GRT_REPAIR=1): without it, R21
# left 163 slew misses at SS and hold misses at FF to the routed database.
# Its repair_design alone took over 18 minutes in R15, and its hold repair is
# bounded by its buffer count, since R19 stopped it after 930 iterations on
# one endpoint. GRT_REPAIR=0 leaves it out. The detailed router runs to its
# own end (DROUTE_END_ITER empty): on the hub of 165 um it reached no
# violation in 2 h 2 min on 10 threads
# (R19); DROUTE_END_ITER=1 keeps the first two iterations only, as the first
# pass did on the first floorplan. The detailed route runs on a thread count
# of its own, pinned like THREADS: 14, with which R22 routed in 46 minutes
# at a peak of 24.5 GB, so that make signoff rebuilds R22's route.
GRT_REPAIR      ?= 1
DROUTE_END_ITER ?=
ROUTE_THREADS   ?= 14

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/4_cts.odb $(call stamp,flow/scripts/global_route.tcl flow/scripts/clock_wires.tcl) $(LOAD)
	@mkdir -p $(LOG_DIR)
	GRT_REPAIR=$(GRT_REPAIR) $(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log

route: $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb $(call stamp,flow/scripts/detail_route.tcl) $(LOAD)
	@mkdir -p $(LOG_DIR)
	DROUTE_END_ITER=$(DROUTE_END_ITER) THREADS=$(ROUTE_THREADS) \
	  env time -f 'elapsed %e s, peak %M kB' openroad -no_init -exit -threads $(ROUTE_THREADS) \
	  flow/scripts/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log

# A repair on the routed database: its own extracted parasitics, the repair
# (eco.tcl) and the route of every net from its guide (eco_route.sh,
# eco_route.tcl), each in a session of its own. The router's thread count is
# pinned as for the detailed route. The final stage reads the repaired route;
# ECO=0 has it read the detailed route instead.
ECO ?= 1
FINAL_FROM := $(if $(filter 1,$(ECO)),5_4_eco_route,5_2_route)

eco: $(BUILD_DIR)/5_4_eco_route.odb

$(BUILD_DIR)/5_2_route.spef: $(BUILD_DIR)/5_2_route.odb $(call stamp,flow/scripts/eco_extract.tcl) $(LOAD)
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scripts/eco_extract.tcl 2>&1 | tee $(LOG_DIR)/5_3_extract.log

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_2_route.spef $(call stamp,flow/scripts/eco.tcl) $(LOAD)
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log

$(BUILD_DIR)/5_4_eco_route.odb: $(BUILD_DIR)/5_3_eco.odb \
                                $(call stamp,flow/scripts/eco_route.tcl flow/scripts/eco_route.sh) $(LOAD)
	rm -f $(BUILD_DIR)/5_4_eco_route_pins.txt
	flow/scripts/eco_route.sh $(ROUTE_THREADS) $(LOG_DIR)/5_4_eco_route.log

# A last round on a final database, in a build folder of its own:
# make eco-round FROM=build/ipe BUILD_DIR=build/ipe-r28 takes FROM's final
# database as the detailed route and FROM's synthesis, and runs the slew and
# hold repair alone (ECO_SETUP=0), routes only the nets that it touched
# (ECO_ROUTE_ALL=0), and then the final stage, the GDS and the picture.
.PHONY: eco-round
eco-round:
	@test -n "$(FROM)" -a "$(FROM)" != "$(BUILD_DIR)" || { echo "eco-round: FROM must name another build folder"; exit 1; }
	@mkdir -p $(LOG_DIR)
	cp $(FROM)/6_final.odb $(BUILD_DIR)/5_2_route.odb
	cp $(FROM)/1_synth.v $(BUILD_DIR)/1_synth.v
	ECO_SETUP=0 ECO_ROUTE_ALL=0 $(MAKE) --no-print-directory -o $(BUILD_DIR)/5_2_route.odb \
	  BUILD_DIR=$(BUILD_DIR) ECO=1 eco final gds image-final

# A metal-only round on a final database, in a build folder of its own:
# make rail-round FROM=build/ipe-r28 BUILD_DIR=build/ipe-r29 takes FROM's
# final database as the detailed route, draws the via stacks that the rails
# beside the macros' halos lack (rail_patch.tcl, rail_vias.tcl), routes only
# the nets that came near them, and runs the final stage, the GDS and the
# picture. No cell moves.
.PHONY: rail-round
rail-round:
	@test -n "$(FROM)" -a "$(FROM)" != "$(BUILD_DIR)" || { echo "rail-round: FROM must name another build folder"; exit 1; }
	@mkdir -p $(LOG_DIR)
	cp $(FROM)/6_final.odb $(BUILD_DIR)/5_2_route.odb
	cp $(FROM)/1_synth.v $(BUILD_DIR)/1_synth.v
	$(OPENROAD) flow/scripts/rail_patch.tcl 2>&1 | tee $(LOG_DIR)/5_3_rail_patch.log
	ECO_ROUTE_ALL=0 $(MAKE) --no-print-directory -o $(BUILD_DIR)/5_3_eco.odb \
	  BUILD_DIR=$(BUILD_DIR) ECO=1 eco final gds image-final

# ------------------------------------------------------------------------------
# Fill, extraction and GDS
# ------------------------------------------------------------------------------

FINAL := $(addprefix $(BUILD_DIR)/,6_final.odb 6_final.def 6_final.v \
           6_final_ss.spef 6_final_ff.spef reports/6_final.rpt)

final: $(FINAL)

$(FINAL) &: $(BUILD_DIR)/$(FINAL_FROM).odb $(call stamp,flow/scripts/final.tcl) $(LOAD)
	@mkdir -p $(LOG_DIR)
	FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

PYTHON_EXE ?= python3

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(call stamp,flow/scripts/gds.py) $(KIT_STAMP)
	env time -f 'elapsed %e s, peak %M kB' $(PYTHON_EXE) flow/scripts/gds.py $< $@ \
	  2>&1 | tee $(LOG_DIR)/6_gds.log

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each mode's SDC is written from its sign-off mode file, and each Liberty
# model in a session of its own mode and corner, func and shift at SS and FF.
# The abstract comes from the functional session at SS.
VIEW_DIR   := $(BUILD_DIR)/views
MODE_SDC   := $(addprefix flow/constraints/,ipe_func.sdc ipe_shift.sdc ipe_capture.sdc \
                ipe_common.sdc ipe_ports_core.sdc ipe_ports_scan.sdc)
VIEW_DEPS  := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final_ss.spef $(BUILD_DIR)/6_final_ff.spef \
              $(call stamp,flow/scripts/views.tcl $(MODE_SDC)) $(LOAD)
VIEWS      := $(addprefix $(VIEW_DIR)/ipe_top,.gds .lef .v _ss.spef _ff.spef \
                _func_ss.lib _func_ff.lib _shift_ss.lib _shift_ff.lib _func.sdc _shift.sdc _capture.sdc)

views: $(VIEWS)

$(VIEW_DIR)/ipe_top_func_ss.lib $(VIEW_DIR)/ipe_top_func.sdc $(VIEW_DIR)/ipe_top.lef &: $(VIEW_DEPS)
	VIEW_MODE=func VIEW_CORNER=ss $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/views_func_ss.log

$(VIEW_DIR)/ipe_top_shift_ss.lib $(VIEW_DIR)/ipe_top_shift.sdc &: $(VIEW_DEPS)
	VIEW_MODE=shift VIEW_CORNER=ss $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/views_shift_ss.log

$(VIEW_DIR)/ipe_top_capture.sdc: $(VIEW_DEPS)
	VIEW_MODE=capture VIEW_CORNER=ss $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/views_capture_ss.log

$(VIEW_DIR)/ipe_top_%_ff.lib: $(VIEW_DEPS)
	VIEW_MODE=$* VIEW_CORNER=ff $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/views_$*_ff.log

$(VIEW_DIR)/ipe_top.%: $(BUILD_DIR)/6_final.%
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/ipe_top_%.spef: $(BUILD_DIR)/6_final_%.spef
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The M7 feed points of the IR analysis follow the grid, which is fixed from
# the floorplan on. The committed file is written again from the final
# database before sign-off, and the two must agree.
SOURCES_FILE := signoff/ipe_sources.toml

power-sources: $(BUILD_DIR)/2_3_pdn.odb
	SOURCES_DB=$< SOURCES_OUT=$(SOURCES_FILE) openroad -no_init -exit -threads $(THREADS) \
	  scripts/power_sources.tcl 2>&1 | tee $(LOG_DIR)/power_sources.log

# The whole chain from a clean checkout, with the thread count pinned, since
# the placer and the router give other results on other counts. Every check
# runs, and the target fails at the end if any of them failed.
SIGNOFF_THREADS := 8
FINAL_CHECK := env CHECK_STAGE=6_final CHECK_DB=$(BUILD_DIR)/6_final.odb \
               openroad -no_init -exit -threads $(SIGNOFF_THREADS)

signoff:
	$(MAKE) THREADS=$(SIGNOFF_THREADS) kit views image-final
	SOURCES_DB=$(BUILD_DIR)/6_final.odb SOURCES_OUT=$(BUILD_DIR)/ipe_sources.toml \
	  openroad -no_init -exit -threads $(SIGNOFF_THREADS) scripts/power_sources.tcl \
	  2>&1 | tee $(LOG_DIR)/power_sources.log
	status=0; \
	diff $(SOURCES_FILE) $(BUILD_DIR)/ipe_sources.toml || status=1; \
	signoff run signoff/ipe.toml -j $(SIGNOFF_THREADS) -D build=$(BUILD_DIR) || status=1; \
	$(PYTHON_EXE) scripts/check_gds_layers.py $(BUILD_DIR)/6_final.gds \
	  2>&1 | tee $(LOG_DIR)/check_gds_layers.log || status=1; \
	$(PYTHON_EXE) scripts/check_slvt.py $(BUILD_DIR)/6_final.v 2>&1 | tee $(LOG_DIR)/check_slvt.log || status=1; \
	$(FINAL_CHECK) scripts/clock_skew.tcl 2>&1 | tee $(LOG_DIR)/clock_skew.log || status=1; \
	$(FINAL_CHECK) scripts/track_share.tcl 2>&1 | tee $(LOG_DIR)/track_share.log || status=1; \
	$(FINAL_CHECK) scripts/check_rails.tcl 2>&1 | tee $(LOG_DIR)/check_rails.log || status=1; \
	$(FINAL_CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan_final.log || status=1; \
	$(FINAL_CHECK) scripts/worst_paths.tcl 2>&1 | tee $(LOG_DIR)/worst_paths.log || status=1; \
	scripts/xcheck.sh --out build/xcheck || status=1; \
	$(PYTHON_EXE) scripts/scan_shift.py $(BUILD_DIR)/6_final.v --out $(BUILD_DIR)/scan_shift \
	  --threads $(SIGNOFF_THREADS) 2>&1 | tee $(LOG_DIR)/scan_shift.log || status=1; \
	THREADS=$(SIGNOFF_THREADS) scripts/selftest_layout.sh 2>&1 | tee $(LOG_DIR)/selftest_layout.log || status=1; \
	exit $$status

# The worst setup and hold path at SS and FF of the final database, which the
# run records quote
worst-paths: $(BUILD_DIR)/6_final.odb
	$(OPENROAD) scripts/worst_paths.tcl 2>&1 | tee $(LOG_DIR)/worst_paths.log

# The scan shift of the final netlist, and the layout checks on damaged
# copies of the stage databases, each of which must fail.
scan-shift: $(BUILD_DIR)/6_final.v
	$(PYTHON_EXE) scripts/scan_shift.py $< --out $(BUILD_DIR)/scan_shift --threads $(THREADS) \
	  2>&1 | tee $(LOG_DIR)/scan_shift.log

selftest-layout: $(BUILD_DIR)/2_3_pdn.odb $(BUILD_DIR)/3_3_place.odb $(BUILD_DIR)/4_1_tree.odb \
                 $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v
	scripts/selftest_layout.sh 2>&1 | tee $(LOG_DIR)/selftest_layout.log
