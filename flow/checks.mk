.PHONY: checks check-scan-shift check-reset-sim check-idle-power check-clocks

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CELL_VTS := RVT LVT SLVT
CELL_LIBRARIES := $(foreach vt,$(CELL_VTS),$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The gate-level checks run on the latest database, which carries the chains
# stitched at placement and, from the tree on, the clock buffers whose power
# the idle figure needs.
CHECK_DB ?= $(firstword $(wildcard $(foreach stage,final fix route cts,$(BUILD)/$(stage)/zpe.odb)) $(BUILD)/place/zpe.odb)
CHECK_CHAINS ?= $(BUILD)/place/zpe.chains
VERILATOR_GATES := verilator --binary --build-jobs $(CHECK_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

checks: check-scan-shift check-reset-sim check-idle-power check-clocks

# GATE MODELS
# Liberty import gives every kit cell but the ICGs, whose statetable it
# skips. Their instances take scan_shift_clock_gate instead, and the tap
# cells, which have no function, are dropped.
$(CHECKS)/cells.v: $(CELL_LIBRARIES)
	@mkdir -p $(@D)/liberty
	for library in $^; do \
	  case $$library in *.gz) zcat $$library ;; *) cat $$library ;; esac > $(@D)/liberty/$$(basename $$library .gz); \
	done
	yosys -q -p "read_liberty -ignore_miss_func $(@D)/liberty/*.lib; write_verilog -noattr $@"

# The netlist is written afresh on every run but replaced only when it
# changes, so the Verilator builds follow the database. No check names a
# database as a prerequisite, since that would rebuild flow stages.
$(CHECKS)/zpe.v: FORCE
	@mkdir -p $(@D)
	test -f $(CHECK_DB)
	printf 'source flow/load.tcl\nread_db %s\nwrite_verilog %s\n' $(CHECK_DB) $@.written | $(OPENROAD) 2>&1 | tail -3
	sed -E -e 's/^( *)ICGx[0-9A-Za-z]+_ASAP7_75t_[RL] /\1scan_shift_clock_gate /' -e '/^ *(TAPCELL|FILLER|FILLERxp5)_ASAP7_75t_(R|L|SL) /d' $@.written > $@.new
	rm $@.written
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SCAN SHIFT
$(CHECKS)/scan_shift/scan_shift_sim: $(CHECKS)/cells.v $(CHECKS)/zpe.v scripts/scan_shift_sim.sv
	rm -rf $(@D)/obj
	@mkdir -p $(@D)
	$(VERILATOR_GATES) --top-module scan_shift_sim --Mdir $(@D)/obj -o ../scan_shift_sim \
	  $(CHECKS)/cells.v $(wildcard rtl/macros/*.v) $(CHECKS)/zpe.v scripts/scan_shift_sim.sv > $(@D)/build.txt 2>&1 \
	  || { tail -20 $(@D)/build.txt; exit 1; }

check-scan-shift: $(CHECKS)/scan_shift/scan_shift_sim $(CHECK_CHAINS)
	timeout 600 $< +verilator+rand+reset+2 +verilator+seed+7 \
	  $$(awk '$$2 != "lockup" { flops[$$1]++ } END { for (c in flops) printf "+length_%s=%d ", c, flops[c] }' $(CHECK_CHAINS)) \
	  2>&1 | tee $(CHECKS)/scan_shift/log.txt
	grep -q '^scan_shift_sim: PASS' $(CHECKS)/scan_shift/log.txt

# RESET FROM AN UNKNOWN START
# Icarus can't index the outer dimension of a packed array inside a loop,
# which the RTL does, so it simulates the RTL as Yosys reads it. After proc
# an unknown condition drives a mux, which propagates X where Icarus would
# have taken the else branch. The RTL's assertions are left out, as in
# synthesis, since Yosys can't read some of them. RESET_SIM_RTL names another
# copy of the RTL, for a trial of the check.
RESET_SIM_RTL ?= rtl

check-reset-sim: scripts/reset_x_sim.sv
	@mkdir -p $(CHECKS)/reset_sim
	yosys -q -l $(CHECKS)/reset_sim/yosys.txt -p "read_verilog -lib $(wildcard $(RESET_SIM_RTL)/macros/*.v); \
	  read_slang --ignore-assertions $(sort $(wildcard $(RESET_SIM_RTL)/pkg/*.sv)) $(sort $(wildcard $(RESET_SIM_RTL)/*.sv)) --top zpe; \
	  proc; opt_clean; write_verilog -noattr $(CHECKS)/reset_sim/zpe_rtl.v"
	iverilog -g2012 -gno-assertions -o $(CHECKS)/reset_sim/reset_x_sim.vvp -s reset_x_sim \
	  $(wildcard $(RESET_SIM_RTL)/macros/*.v) $(CHECKS)/reset_sim/zpe_rtl.v $$(yosys-config --datdir)/simlib.v $< \
	  > $(CHECKS)/reset_sim/build.txt 2>&1 || { cat $(CHECKS)/reset_sim/build.txt; exit 1; }
	timeout 300 vvp -n $(CHECKS)/reset_sim/reset_x_sim.vvp 2>&1 | tee $(CHECKS)/reset_sim/log.txt
	grep -q '^reset_x_sim: PASS' $(CHECKS)/reset_sim/log.txt

# IDLE POWER
# The bench runs unchanged on the netlist. The harness around it writes the
# activity of one window of each run. Synthesis names most nets with a
# leading underscore, which Verilator leaves out of a trace unless told.
POWER_TRACES := $(CHECKS)/idle_power
BENCH_FILES := $(sort $(wildcard tb/pkg/*.sv)) $(sort $(wildcard tb/*.sv))

$(POWER_TRACES)/idle_power_trace: $(CHECKS)/cells.v $(CHECKS)/zpe.v scripts/idle_power.sv scripts/scan_shift_sim.sv $(BENCH_FILES)
	rm -rf $(@D)/obj
	@mkdir -p $(@D)
	$(VERILATOR_GATES) --trace --trace-underscore --top-module idle_power_trace --Mdir $(@D)/obj -o ../idle_power_trace \
	  $(CHECKS)/cells.v $(wildcard rtl/macros/*.v) $(CHECKS)/zpe.v scripts/scan_shift_sim.sv \
	  $(sort $(wildcard rtl/pkg/*.sv)) $(BENCH_FILES) scripts/idle_power.sv > $(@D)/build.txt 2>&1 \
	  || { tail -20 $(@D)/build.txt; exit 1; }

$(POWER_TRACES)/%.vcd: $(POWER_TRACES)/idle_power_trace
	timeout 1200 $< +test=$* +period_ns=0.941 +vcd=$@ 2>&1 | tee $(POWER_TRACES)/$*.txt
	grep -q '^idle_power_trace: PASS' $(POWER_TRACES)/$*.txt

check-idle-power: $(POWER_TRACES)/idle.vcd $(POWER_TRACES)/workload.vcd
	POWER_DB=$(CHECK_DB) POWER_TRACES=$(POWER_TRACES) timeout 1800 $(OPENROAD) -threads $(CHECK_THREADS) scripts/idle_power.tcl \
	  2>&1 | tee $(POWER_TRACES)/log.txt
	grep -q '^idle_power: PASS' $(POWER_TRACES)/log.txt

# CLOCK TREE REPORT
CLOCK_DB ?= $(firstword $(wildcard $(foreach stage,final fix route,$(BUILD)/$(stage)/zpe.odb)) $(BUILD)/cts/zpe.odb)

check-clocks:
	@mkdir -p $(CHECKS)
	test -f $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) CLOCK_REPORTS=$(CHECKS)/clocks timeout 1200 $(OPENROAD) -threads $(CHECK_THREADS) scripts/clock_report.tcl \
	  2>&1 | tee $(CHECKS)/clocks.txt
	grep -q '^clock_report: PASS' $(CHECKS)/clocks.txt
