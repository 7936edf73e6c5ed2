.PHONY: eco eco-rtl eco-synth eco-place-route eco-parasitics eco-views eco-signoff

ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := eco/late_change.patch eco/bench.patch
ECO_BENCH := $(sort $(wildcard tb/pkg/*.sv)) $(sort $(wildcard tb/*.sv))
ECO_RTL := $(addprefix $(CURDIR)/$(ECO_SOURCE)/,$(RTL))

# The start is the frozen final database. A placed one serves for trials of
# the patch and placement, and the stage then stops before routing.
ECO_START ?= $(BUILD)/final/zpe.odb

# New flops join the chains that placement stitched and listed.
ECO_CHAINS ?= $(BUILD)/place/zpe.chains

# PATCHED SOURCES
# The frozen rtl/ and tb/ stay as they are. The copy's design.json names the
# patched files, so that sign-off reads the late change.
$(ECO_SOURCE)/inputs.sha: FORCE
	@scripts/stamp $@ $(RTL) $(ECO_BENCH) design.json $(ECO_PATCHES)

$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	cp -r rtl tb $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/late_change.patch
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch
	sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#g' -e 's#"tb/#"$(ECO_SOURCE)/tb/#g' design.json > $@

eco-rtl: $(ECO_SOURCE)/design.json

# SYNTHESIS
# The frozen design's synthesis, on the patched copy.
ECO_ORFS := $(ECO)/synth/orfs

$(ECO)/synth/inputs.sha: $(ECO_SOURCE)/design.json FORCE
	@scripts/stamp $@ --value "TRACKER_ENTRIES=$(TRACKER_ENTRIES)" --value "$(DONT_USE)" \
	  $(addprefix $(ECO_SOURCE)/,$(RTL)) flow/config.mk flow/synth.tcl flow/zpe_clock_gate_icg.v constraints/zpe_func.sdc

$(ECO)/synth/zpe.v: $(ECO)/synth/inputs.sha
	rm -rf $(ECO_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_ORFS) \
	  'DONT_USE_CELLS=$(DONT_USE)' 'VERILOG_FILES=$(ECO_RTL)' do-yosys-canonicalize do-yosys > $(ECO)/synth/log.txt 2>&1 \
	  || { tail -20 $(ECO)/synth/log.txt; exit 1; }
	cp $(ECO_ORFS)/reports/asap7/zpe/base/synth_stat.txt $(ECO)/synth/stat.txt
	cp $(ECO_ORFS)/results/asap7/zpe/base/1_2_yosys.v $@
	scripts/cell_count $(ECO)/synth/stat.txt | tee $(ECO)/synth/cells.txt

eco-synth: $(ECO)/synth/zpe.v

# PATCH, PLACEMENT AND ROUTING
ECO_FINAL := $(ECO)/final/zpe.odb $(ECO)/final/zpe.def $(ECO)/final/zpe.gds $(ECO)/final/zpe.v $(ECO)/final/removed.toml \
  $(ECO)/final/zpe.chains

ECO_INPUTS := $(ECO_START) $(ECO_CHAINS) $(BUILD)/synth/zpe.v $(ECO)/synth/zpe.v

# The stage runs on 8 threads, as the routing stages do. Its Yosys compare
# runs on one.
ECO_THREADS ?= 8

$(ECO)/final/inputs.sha: $(ECO_INPUTS) FORCE
	@scripts/stamp $@ $(ECO_INPUTS) flow/eco.tcl flow/route_table.tcl $(BACKEND_COMMON)

$(ECO_FINAL) &: $(ECO)/final/inputs.sha
	rm -f $(ECO_FINAL)
	mkdir -p $(@D)
	ECO_START=$(ECO_START) ECO_CHAINS=$(ECO_CHAINS) $(TIMED) $(OPENROAD) -threads $(ECO_THREADS) flow/eco.tcl 2>&1 | tee $(@D)/log.txt

eco-place-route: $(ECO_FINAL)

eco: eco-place-route

# PARASITICS
# The routed ECO database is extracted by the finishing stage's script. The
# slow and fast SPEF that the ECO stage writes for its own report are
# replaced here.
ECO_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(ECO)/final/zpe_$(corner).spef)

$(ECO)/final/parasitics.sha: $(ECO)/final/zpe.odb FORCE
	@scripts/stamp $@ $< flow/extract.tcl flow/load.tcl

$(ECO_PARASITICS) &: $(ECO)/final/parasitics.sha
	rm -f $(ECO_PARASITICS)
	PARASITICS_FOLDER=$(ECO)/final $(TIMED) $(OPENROAD) -threads 4 flow/extract.tcl 2>&1 | tee $(@D)/log_parasitics.txt
	for spef in $(ECO_PARASITICS); do test -s $$spef; done

eco-parasitics: $(ECO_PARASITICS)

# HAND-OFF VIEWS
# The frozen database's rules, on the ECO's final folder.
$(eval $(call view_rules,$(ECO)/final,$(ECO)/views))

eco-views: $(call view_files,$(ECO)/views)

# SIGN-OFF
eco-signoff: eco
	signoff run signoff/zpe_eco.toml -j 4 --out build/signoff/zpe_eco
