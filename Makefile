SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/zpe
OPENROAD := openroad -no_init -exit
# Every stage reports its run time and peak memory.
TIMED := /usr/bin/time -f "elapsed %e s, peak %M kB"
SIGNOFF := signoff run signoff/zpe.toml
RTL := $(sort $(wildcard rtl/pkg/*.sv)) $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/load.tcl flow/rc.tcl

# The platform overwrites DONT_USE_CELLS from its own config, so it is given
# on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*


.PHONY: all pictures route-pictures drc-picture synth floorplan pdn scan place ir check-floorplan check-slvt early model bench ci ci-signoff clean FORCE

all: place

# SYNTHESIS
ORFS_SYNTH := $(BUILD)/synth/orfs
$(BUILD)/synth/inputs.sha: FORCE
	@scripts/stamp $@ --value "TRACKER_ENTRIES=$(TRACKER_ENTRIES)" --value "$(DONT_USE)" \
	  $(RTL) flow/config.mk flow/synth.tcl flow/zpe_clock_gate_icg.v constraints/zpe_func.sdc

$(BUILD)/synth/zpe.v: $(BUILD)/synth/inputs.sha
	rm -rf $(ORFS_SYNTH)
	$(TIMED) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_SYNTH) \
	  'DONT_USE_CELLS=$(DONT_USE)' do-yosys-canonicalize do-yosys > $(BUILD)/synth/log.txt 2>&1 \
	  || { tail -20 $(BUILD)/synth/log.txt; exit 1; }
	cp $(ORFS_SYNTH)/reports/asap7/zpe/base/synth_stat.txt $(BUILD)/synth/stat.txt
	cp $(ORFS_SYNTH)/results/asap7/zpe/base/1_2_yosys.v $@
	scripts/cell_count $(BUILD)/synth/stat.txt | tee $(BUILD)/synth/cells.txt

synth: $(BUILD)/synth/zpe.v

# FLOORPLAN, POWER GRID, SCAN AND PLACEMENT
# Each stage reads the previous database and is redone only when the content
# of its inputs changes.
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/zpe.v FORCE
	@scripts/stamp $@ $< flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON)

$(BUILD)/floorplan/zpe.odb: $(BUILD)/floorplan/inputs.sha
	$(TIMED) $(OPENROAD) -threads 4 flow/floorplan.tcl 2>&1 | tee $(@D)/log.txt

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/zpe.odb FORCE
	@scripts/stamp $@ $< flow/pdn.tcl flow/bumps.tcl $(FLOW_COMMON)

$(BUILD)/pdn/zpe.odb: $(BUILD)/pdn/inputs.sha
	$(TIMED) $(OPENROAD) -threads 4 flow/pdn.tcl 2>&1 | tee $(@D)/log.txt

$(BUILD)/scan/inputs.sha: $(BUILD)/pdn/zpe.odb FORCE
	@scripts/stamp $@ $< flow/scan.tcl $(FLOW_COMMON)

$(BUILD)/scan/zpe.odb: $(BUILD)/scan/inputs.sha
	$(TIMED) $(OPENROAD) -threads 4 flow/scan.tcl 2>&1 | tee $(@D)/log.txt

# Placement runs on 8 threads, pinned here and in the script.
$(BUILD)/place/inputs.sha: $(BUILD)/scan/zpe.odb FORCE
	@scripts/stamp $@ $< flow/place.tcl flow/stitch.tcl flow/constraints.tcl constraints/zpe_func.sdc $(FLOW_COMMON)

$(BUILD)/place/zpe.odb: $(BUILD)/place/inputs.sha
	$(TIMED) $(OPENROAD) -threads 8 flow/place.tcl 2>&1 | tee $(@D)/log.txt

floorplan: $(BUILD)/floorplan/zpe.odb
pdn: $(BUILD)/pdn/zpe.odb
scan: $(BUILD)/scan/zpe.odb
place: $(BUILD)/place/zpe.odb

# EARLY CHECKS ON THE PLACED DESIGN
# IR_DB lets the early IR look judge a later database too.
IR_DB ?= $(BUILD)/place/zpe.odb
ir: $(IR_DB)
	@mkdir -p $(BUILD)/ir
	IR_DB=$(IR_DB) $(OPENROAD) -threads 4 flow/ir.tcl 2>&1 | tee $(BUILD)/ir/log.txt

check-floorplan: $(BUILD)/place/zpe.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.txt

check-slvt: $(BUILD)/final/zpe.v
	scripts/check_slvt $<

early: $(BUILD)/place/zpe.odb
	$(SIGNOFF) --early $< --out build/signoff/early

# PICTURES
# The layout pictures under runs/ are drawn from the databases by this script.
PYTHON_EXE ?= python3
pictures: $(BUILD)/place/zpe.odb $(BUILD)/final/zpe.gds
	openroad -python -exit scripts/layout_picture.py $(BUILD)/place/zpe.odb runs/zpe_place.png
	$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/final/zpe.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp runs/zpe_route.png 1600

# The global route's demand on M4 and M6, from its guides.
route-pictures: $(BUILD)/grt/zpe.odb
	for layer in M4 M6; do \
	  openroad -python -exit scripts/route_demand_picture.py $< $(BUILD)/grt/zpe.guide runs/zpe_route_demand_$${layer,,}.png $$layer; \
	done

# The detailed router's violation markers, binned over the die.
drc-picture: $(BUILD)/route/zpe.odb
	openroad -python -exit scripts/drc_marker_picture.py $< $(BUILD)/route/drc.rpt runs/zpe_route_markers.png

# MODELS AND BENCH
model:
	$(MAKE) -C model

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# CONTINUOUS INTEGRATION
# Every check runs even after one fails; build/ci/summary.txt lists them.
# Without a placement the checks on it fail unrun.
CI_SIGNOFF := lock,design,bench,coverage,mutants
CI_PLACED := early check-floorplan

ci-signoff:
	$(SIGNOFF) -j 4 --only $(CI_SIGNOFF) --out build/signoff/ci

ci:
	@mkdir -p build/ci
	@: > build/ci/summary.txt
	@if $(MAKE) --no-print-directory ci-signoff; then echo "PASS ci-signoff" >> build/ci/summary.txt; \
	else echo "FAIL ci-signoff" >> build/ci/summary.txt; fi
	@if $(MAKE) --no-print-directory place; then \
	  echo "PASS place" >> build/ci/summary.txt; \
	  for check in $(CI_PLACED); do \
	    if $(MAKE) --no-print-directory $$check; then echo "PASS $$check" >> build/ci/summary.txt; \
	    else echo "FAIL $$check" >> build/ci/summary.txt; fi; \
	  done; \
	else \
	  echo "FAIL place" >> build/ci/summary.txt; \
	  for check in $(CI_PLACED); do echo "FAIL $$check (no placement)" >> build/ci/summary.txt; done; \
	fi
	@cat build/ci/summary.txt
	@! grep -q '^FAIL' build/ci/summary.txt

clean:
	rm -rf build/zpe build/signoff build/eco

FORCE:

# CLOCK TREE, ROUTING, FINAL, VIEWS AND SIGN-OFF
include flow/backend.mk
include flow/checks.mk
include flow/eco.mk
