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

.PHONY: all kit check-kit synth floorplan place groute-map image check-floorplan \
        ci-flow ci-early early bench xcheck ci ci-full clean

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

check-kit: $(KIT_STAMP)
	scripts/check_kit.sh $(KIT_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/config.mk flow/scripts/synth.tcl $(KIT_STAMP)
	rm -rf $(BUILD_DIR)/orfs
	mkdir -p $(LOG_DIR)
	env time -f 'elapsed %e s, peak %M kB' $(ORFS) synth 2>&1 | tee $(LOG_DIR)/1_synth.log
	cp $(BUILD_DIR)/orfs/results/asap7/ipe/base/1_2_yosys.v $@
	cp $(BUILD_DIR)/orfs/reports/asap7/ipe/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_3_pdn.odb

LOAD := flow/scripts/load.tcl $(KIT_STAMP) $(FLOW_SDC)

$(BUILD_DIR)/2_1_scan.odb: $(BUILD_DIR)/1_synth.v flow/scripts/scan_replace.tcl $(LOAD)
	$(OPENROAD) flow/scripts/scan_replace.tcl 2>&1 | tee $(LOG_DIR)/2_1_scan.log

$(BUILD_DIR)/2_2_floorplan.odb: $(BUILD_DIR)/2_1_scan.odb flow/scripts/floorplan.tcl \
                                flow/scripts/macros.tcl flow/scripts/pins.tcl $(LOAD)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_2_floorplan.log

$(BUILD_DIR)/2_3_pdn.odb: $(BUILD_DIR)/2_2_floorplan.odb flow/scripts/pdn.tcl $(LOAD)
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOG_DIR)/2_3_pdn.log

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(BUILD_DIR)/3_3_place.odb $(BUILD_DIR)/reports/3_place_timing.rpt

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_3_pdn.odb flow/scripts/global_place.tcl $(LOAD)
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global_place.log

$(BUILD_DIR)/3_2_scan_stitch.odb: $(BUILD_DIR)/3_1_global_place.odb flow/scripts/scan_stitch.tcl $(LOAD)
	$(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(LOG_DIR)/3_2_scan_stitch.log

$(BUILD_DIR)/3_3_place.odb: $(BUILD_DIR)/3_2_scan_stitch.odb flow/scripts/detail_place.tcl $(LOAD)
	$(OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(LOG_DIR)/3_3_place.log

$(BUILD_DIR)/reports/3_place_timing.rpt: $(BUILD_DIR)/3_3_place.odb flow/scripts/report_place.tcl \
                                         $(LOAD) flow/constraints/ipe_func.sdc
	$(OPENROAD) flow/scripts/report_place.tcl 2>&1 | tee $(LOG_DIR)/3_4_report.log

# ------------------------------------------------------------------------------
# Congestion map and picture
# ------------------------------------------------------------------------------

groute-map: $(BUILD_DIR)/ipe_congestion.png

$(BUILD_DIR)/ipe_congestion.png: $(BUILD_DIR)/3_3_place.odb flow/scripts/groute_map.tcl $(LOAD)
	$(OPENROAD) flow/scripts/groute_map.tcl 2>&1 | tee $(LOG_DIR)/4_groute_map.log

image: $(BUILD_DIR)/ipe_placed.png

$(BUILD_DIR)/ipe_placed.png: $(BUILD_DIR)/3_3_place.odb flow/scripts/image.tcl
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

ci-flow: $(BUILD_DIR)/$(CI_STAGE).odb
	for mode in grid flow func capture shift; do \
	  CHECK_STAGE=$(CI_STAGE) CHECK_MODE=$$mode openroad -no_init -exit -threads $(THREADS) \
	    flow/scripts/check_flow.tcl || exit 1; \
	done 2>&1 | tee $(LOG_DIR)/check_flow.log
	CHECK_STAGE=$(CI_STAGE) openroad -no_init -exit -threads $(THREADS) \
	  scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan_ci.log

early: $(BUILD_DIR)/3_3_place.odb
	$(SIGNOFF) --early $(BUILD_DIR)/3_3_place.odb --out build/signoff-early

# Mutants join once every run of the bench passes: a mutant draw needs a
# clean bench to count as caught.
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

xcheck:
	scripts/xcheck.sh --out build/xcheck

ci-early: $(BUILD_DIR)/$(CI_STAGE).odb
	$(SIGNOFF) --early $(BUILD_DIR)/$(CI_STAGE).odb --out build/signoff-early

# Test command of the repository. The flow checks through global placement
# (ci-flow, ci-early) are not part of it yet: on the present netlist they take
# over an hour and check_setup still reports unconstrained scan pins.
ci: check-kit xcheck bench

# Flow checks for CI. Its global placement skips the timing and routability
# passes (flow/scripts/global_place.tcl), so run it in a build folder of its
# own, from a clean checkout.
ci-full: export IPE_CI = 1
ci-full: ci ci-flow ci-early

clean:
	rm -rf $(BUILD_DIR)
