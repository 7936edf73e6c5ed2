include = ["signoff/zpe.limits.toml", "signoff/zpe_bumps.toml", "build/eco/$stage/removed.toml"]
design = "build/eco/src/design.json"

# The flat block has over 115,000 placed instances, so the tool's default
# time-outs are too short for it.
patience = 4

# Trials run on the placed frozen database with -D start=place -D stage=place.
[vars]
start = "final"
stage = "final"

[files]
synth = "build/eco/synth/zpe.v"
odb = "build/eco/$stage/zpe.odb"
gds = "build/eco/final/zpe.gds"

# FROZEN DATABASE
# flow/eco.tcl lists the frozen cells that it removes in the included
# removed.toml, as the except list of this table.
[frozen]
start = "build/zpe/$start/zpe.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "the patch moves each changed end pin to a new cone, adds the new registers as scan flops on the chains, and removes the frozen gates that nothing reads any more; every other frozen cell keeps its place and its width, and timing repair may only swap it to another Vt of the same width"

# TARGETS OF THE LATE CHANGE
[[goal]]
figure = "unmoved_cells_pct"
value = "100 * (placed_cells - cells_added - cells_moved) / (placed_cells - cells_added + cells_removed)"
min = 95.0

[[goal]]
figure = "eco_cells"
value = "cells_added"

[[goal]]
figure = "frozen_cells_resized"
value = "cells_resized"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpe_shift.sdc"]

# MACROS AND THEIR MODELS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["rtl/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# SCAN AND TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the clock gates' test enables are added after synthesis; functional mode holds scan_en and test_mode low"

[[allow]]
what = "constant_output"
names = ["s2m_drs_opcode", "s2m_ndr_opcode"]
reason = "DRS always carries MemData and NDR always Cmp, both opcode 3'b000"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave inserts no wait states, so it needs neither the SEQ and NONSEQ nor the IDLE and BUSY distinction; htrans[1] alone marks a transfer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes between clk and hclk flops"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through their two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "under test_mode the reset synchronizers pass the pins straight through, and the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.stage_2", "u_hclk_reset_sync.stage_2"]
modes = ["func"]
reason = "each domain's synchronized reset enters the other domain through a plain two-flop synchronizer, so both of its edges are synchronous there"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_status_cdc.request", "u_status_cdc.acknowledge"]
modes = ["func"]
reason = "request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_*", "u_status_cdc.held_*"]
modes = ["func"]
reason = "held stable in the source domain while the request is up, and captured only after the synchronized request"

# GENERATED FILES
[[rebuilt]]
committed = "signoff/zpe_bumps.toml"
built = "build/zpe/pdn/bumps.toml"

