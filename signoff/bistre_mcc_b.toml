include = ["signoff/bistre_mcc.limits.toml", "signoff/feed_points_b.toml"]
name = "bistre_mcc_b"
design = "design.json"

# A flat block of 48,000 cells and ten macros takes several times the default time of each tool.
patience = 4

# Revision B is revision A's final database on a shorter outline, so the synthesized netlist is A's.
[files]
synth = "build/flow/synth.v"
odb = "build/flow_b/final.odb"
gds = "build/flow_b/final.gds"

# REVISION A AS THE START
# Only resizing and buffering may change the logic, the pins keep their shapes, edges and order, and the
# clock tree keeps its cells, places and sinks. The north pins move down with the edge at their own x.
[frozen]
start = "build/flow/final.odb"
keep = ["logic", "pins", "pin_order", "clock_tree"]
except = ["scan_mode", "scan_en", "scan_in*", "scan_out*"]
reason = "revision B keeps revision A's netlist, pins and clock tree; the eighteen north pins move down by the strip's height, each at its own x"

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
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains are stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sample"]
modes = ["func", "bist"]
reason = "rst_n is asynchronous, and both of its edges pass through the reset synchronizer before any other register sees them"

# GOALS
# At most 15% of revision A's 47,878 standard cells may move, and a removed cell counts as moved.
[[goal]]
figure = "cells_moved"
max = 7181

[[goal]]
figure = "cells_displaced"
value = "cells_moved + cells_removed"
max = 7181

# The outline of revision B: revision A's die less the strip of 56.7 um.
[[goal]]
figure = "die_area_um2"
max = 3877709
