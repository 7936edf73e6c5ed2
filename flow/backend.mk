.PHONY: cts grt route fix final views signoff signoff-run

BACKEND_COMMON := flow/hold_cells.tcl flow/load.tcl flow/rc.tcl flow/constraints.tcl constraints/zpe_func.sdc

# Setup repair works on this share of the violating endpoints, worst first.
# At placement 10% and 100% gave the same result, and the full repair runs
# for hours on a design far from closure (0 works on the worst endpoint only).
SETUP_REPAIR_PERCENT ?= 10
export SETUP_REPAIR_PERCENT

# Hold buffers at global route, as a share of the cells (0 skips the
# repair), and whether the last-repair stage repairs at all (0 keeps the
# routed database as it is, for a first pass through the whole flow).
# The tree stage has mended hold on placement parasitics. On the LVT tree's
# global route a 2% repair reached its cap on a scan-in path it could not
# mend, took 63 minutes, and left setup at -269 ps where the setup repair
# had reached -126 ps (record r27), so hold waits for the routed
# parasitics of the last-repair stage.
GRT_HOLD_BUFFER_PERCENT ?= 0
FIX_REPAIR ?= 1
# Whether the global-route stage repairs at all. Pass E's repair there read
# -36.68 ps by its own estimate and -128.66 ps after its incremental global
# route, from -66.42 ps before it (record r41), and pass D's detailed route
# started from the global route before repair (record r40). So by default
# the stage hands on its route as it is, and repair waits for the routed
# database and sign-off's parasitics (the last-repair stage).
GRT_REPAIR ?= 0
export GRT_HOLD_BUFFER_PERCENT FIX_REPAIR GRT_REPAIR

# CLOCK TREE
# The tree and routing stages run on 8 threads, pinned here and in the
# scripts.
$(BUILD)/cts/inputs.sha: $(BUILD)/place/zpe.odb FORCE
	@scripts/stamp $@ --value "SETUP_REPAIR_PERCENT=$(SETUP_REPAIR_PERCENT)" $< flow/cts.tcl flow/ties.tcl $(BACKEND_COMMON)

$(BUILD)/cts/zpe.odb: $(BUILD)/cts/inputs.sha
	$(TIMED) $(OPENROAD) -threads 8 flow/cts.tcl 2>&1 | tee $(@D)/log.txt

cts: $(BUILD)/cts/zpe.odb

# GLOBAL ROUTE
# Detailed routing starts only from a global route with no overflow, and is
# worth starting only once timing is nearly met there.
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/zpe.odb FORCE
	@scripts/stamp $@ --value "GRT_REPAIR=$(GRT_REPAIR)" --value "GRT_HOLD_BUFFER_PERCENT=$(GRT_HOLD_BUFFER_PERCENT)" --value "SETUP_REPAIR_PERCENT=$(SETUP_REPAIR_PERCENT)" $< flow/grt.tcl $(BACKEND_COMMON)

# The incremental route of the repair can stop at random with GRT-0228 or
# GRT-0229, an edge usage of 65535 that looks like a counter wrapping below
# zero; the same inputs pass on another run. The stage then runs once more.
$(BUILD)/grt/zpe.odb: $(BUILD)/grt/inputs.sha
	$(TIMED) $(OPENROAD) -threads 8 flow/grt.tcl 2>&1 | tee $(@D)/log.txt \
	  || { grep -q 'GRT-022[89]' $(@D)/log.txt && mv $(@D)/log.txt $(@D)/log_stopped.txt \
	       && $(TIMED) $(OPENROAD) -threads 8 flow/grt.tcl 2>&1 | tee $(@D)/log.txt; }

grt: $(BUILD)/grt/zpe.odb

# ROUTING
# On 14-gcell workers for its full reroutes the detailed router peaked at
# 37.0 GiB resident on 12 threads (GNU time, pass D, record r40), with no
# swap in use; on 7-gcell workers it had needed 46.7 GiB and about 17 GB of
# swap (record r37). The stage stops before the router when memory and swap
# together are short of 44 GiB. ROUTE_END_ITERATION caps the router's
# iterations (1 runs the two full reroutes alone); empty leaves the router's
# own limit.
ROUTE_END_ITERATION ?=
export ROUTE_END_ITERATION

$(BUILD)/route/inputs.sha: $(BUILD)/grt/zpe.odb FORCE
	@scripts/stamp $@ --value "ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)" $< flow/route.tcl flow/route_table.tcl $(BACKEND_COMMON)

$(BUILD)/route/zpe.odb: $(BUILD)/route/inputs.sha
	@awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {gb = kb / 1048576; \
	  printf "route: the detailed router needs about 37 GiB resident; memory and swap here: %.1f GiB\n", gb; exit (gb < 44)}' /proc/meminfo \
	  || { echo "route: not enough memory and swap for the detailed router"; exit 1; }
	$(TIMED) $(OPENROAD) -threads 12 flow/route.tcl 2>&1 | tee $(@D)/log.txt

route: $(BUILD)/route/zpe.odb

# LAST REPAIRS
# signoff times the routed database first, and the repair reads its
# parasitics. Its slack check fails whenever there is something left to
# repair, so only the parasitics decide whether that run served.
ROUTE_TIMING := build/signoff/zpe-route
ROUTE_PARASITICS := $(ROUTE_TIMING)/parasitics/SS.spef $(ROUTE_TIMING)/parasitics/FF.spef

$(BUILD)/fix/timing.sha: $(BUILD)/route/zpe.odb FORCE
	@scripts/stamp $@ $< $(wildcard signoff/*.toml) constraints/zpe_func.sdc constraints/zpe_shift.sdc

$(ROUTE_PARASITICS) &: $(BUILD)/fix/timing.sha
	$(SIGNOFF) -j 4 --only slack -D stage=route --out $(ROUTE_TIMING) || true
	test -s $(ROUTE_TIMING)/parasitics/SS.spef
	test -s $(ROUTE_TIMING)/parasitics/FF.spef

# With FIX_REPAIR=0 the stage keeps the routed database and needs no
# timing run.
ifeq ($(FIX_REPAIR),0)
FIX_PARASITICS :=
else
FIX_PARASITICS := $(ROUTE_PARASITICS)
endif

$(BUILD)/fix/inputs.sha: $(BUILD)/route/zpe.odb $(FIX_PARASITICS) FORCE
	@scripts/stamp $@ --value "SETUP_REPAIR_PERCENT=$(SETUP_REPAIR_PERCENT)" --value "FIX_REPAIR=$(FIX_REPAIR)" $(BUILD)/route/zpe.odb $(FIX_PARASITICS) \
	  flow/fix.tcl flow/ties.tcl flow/route_table.tcl $(BACKEND_COMMON)

$(BUILD)/fix/zpe.odb: $(BUILD)/fix/inputs.sha
	$(TIMED) $(OPENROAD) -threads 12 flow/fix.tcl 2>&1 | tee $(@D)/log.txt

fix: $(BUILD)/fix/zpe.odb

# FINISHING
FINAL := $(BUILD)/final/zpe.odb $(BUILD)/final/zpe.def $(BUILD)/final/zpe.gds \
  $(BUILD)/final/zpe.v $(BUILD)/final/zpe_power.v \
  $(BUILD)/final/zpe_slow.spef $(BUILD)/final/zpe_typical.spef $(BUILD)/final/zpe_fast.spef

$(BUILD)/final/inputs.sha: $(BUILD)/fix/zpe.odb FORCE
	@scripts/stamp $@ $< flow/finish.tcl flow/extract.tcl $(BACKEND_COMMON)

$(FINAL) &: $(BUILD)/final/inputs.sha
	rm -f $(FINAL)
	$(TIMED) $(OPENROAD) -threads 4 flow/finish.tcl 2>&1 | tee $(@D)/log.txt

final: $(FINAL)

# HAND-OFF VIEWS
# view_rules builds the views of a final folder ($(1)) in a views folder
# ($(2)), here for the frozen database and in flow/eco.mk for the ECO
# database. Each mode's SDC and each corner's timing model is written in a
# session of its own: with several corners loaded, the fast model takes
# the slow clock-to-output. The abstract comes with the functional SDC.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
view_files = $(addprefix $(1)/,zpe.gds zpe.lef zpe.v $(foreach mode,$(VIEW_MODES),zpe_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),zpe_$(corner).lib zpe_$(corner).spef))

define view_rules
$(foreach mode,$(VIEW_MODES),$(2)/$(mode).sha): $(2)/%.sha: $(1)/zpe.odb $(1)/zpe_slow.spef FORCE
	@scripts/stamp $$@ $(1)/zpe.odb $(1)/zpe_slow.spef constraints/zpe_$$*.sdc flow/views.tcl flow/load.tcl

$(2)/zpe.lef $(2)/zpe_func.sdc &: $(2)/func.sha
	rm -f $(2)/zpe.lef $(2)/zpe_func.sdc
	VIEW_DB=$(1) VIEW_FOLDER=$(2) VIEW_MODE=func $(OPENROAD) -threads 4 flow/views.tcl 2>&1 | tee $(2)/log_func.txt
	test -s $(2)/zpe.lef
	test -s $(2)/zpe_func.sdc

$(2)/zpe_shift.sdc: $(2)/shift.sha
	rm -f $$@
	VIEW_DB=$(1) VIEW_FOLDER=$(2) VIEW_MODE=shift $(OPENROAD) -threads 4 flow/views.tcl 2>&1 | tee $(2)/log_shift.txt
	test -s $$@

$(2)/zpe_model.sdc: constraints/zpe_func.sdc
	@mkdir -p $$(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $$< > $$@
	! grep -n set_driving_cell $$@

$(foreach corner,$(VIEW_CORNERS),$(2)/$(corner).sha): $(2)/%.sha: $(1)/zpe.odb $(1)/zpe_%.spef $(2)/zpe_model.sdc FORCE
	@scripts/stamp $$@ $(1)/zpe.odb $(1)/zpe_$$*.spef $(2)/zpe_model.sdc flow/liberty.tcl flow/load.tcl

$(2)/zpe_%.lib: $(2)/%.sha
	rm -f $$@
	VIEW_DB=$(1) VIEW_FOLDER=$(2) VIEW_CORNER=$$* $(OPENROAD) -threads 4 flow/liberty.tcl 2>&1 | tee $(2)/log_$$*.txt
	test -s $$@

.SECONDARY: $(foreach stamp,$(VIEW_MODES) $(VIEW_CORNERS),$(2)/$(stamp).sha)

$(2)/zpe.gds $(2)/zpe.v: $(2)/%: $(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/zpe_%.spef: $(1)/zpe_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call view_rules,$(BUILD)/final,$(BUILD)/views))

views: $(call view_files,$(BUILD)/views)

# SIGN-OFF
# The late change and the project's own checks come from their owners'
# rules.
signoff: signoff-run eco-signoff eco-views check-floorplan check-slvt check-scan-shift check-reset-sim check-idle-power check-clocks

signoff-run: final views
	$(SIGNOFF) -j 4 --out build/signoff/zpe
