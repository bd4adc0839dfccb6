include = ["signoff/bistre_mcc.limits.toml", "signoff/feed_points_b.toml"]
name = "bistre_mcc_b_eco1"
design = "build/eco1/src/design.json"

# A flat block of 48,000 cells and ten macros takes several times the default time of each tool.
patience = 4

# The patched netlist, written from the released database once the new logic is in, stands for the
# synthesis of the patched RTL.
[files]
synth = "build/flow_b_eco1/patch.v"
odb = "build/flow_b_eco1/final.odb"
gds = "build/flow_b_eco1/final.gds"

# RELEASE 1.0 AS THE START
# The phase estimator's normalization is new logic in the released layout, so the logic may change, and
# the pins, their order, the outline and the clock tree may not. No register is added.
[frozen]
start = "build/flow_b/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on revision B's final database of release 1.0.1"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the patched netlist is written from the released database, whose eight chains were stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sample"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous, and both of its edges pass through the reset synchronizer before any other register sees them"

# GOALS
# At most 2% of the 47,887 standard cells of revision B's release 1.0.1 may move, and a removed cell counts.
[[goal]]
figure = "cells_displaced"
value = "cells_moved + cells_removed"
max = 957
