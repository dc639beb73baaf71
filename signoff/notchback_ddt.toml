# Notchback-DDT sign-off configuration: the implementation's part
include = ["signoff/notchback_ddt.limits.toml", "signoff/coverage.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
final = "7_final"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# Macros, with the bench's own models

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the power grid and chains are stitched after placement"

# The fabric reset is released synchronously to fabric_clk by the system's reset controller,
# so it takes the AHB-Lite budget in the functional modes (the scan modes' 16 ns covers it there).

[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 9.0]

# Outside the scan modes the scan pins are quiet tester pins with the pilot stream's budget

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Power: the tracking workload, fed at the six TopMetal2 points of each rail, at one sixth, one
# half and five sixths of the core's width on the north and south bars

[power]
mode = "func"
sources.VDD = [["TopMetal2", 388.64, 32.34], ["TopMetal2", 1145.76, 32.34], ["TopMetal2", 1902.88, 32.34],
               ["TopMetal2", 388.64, 1521.12], ["TopMetal2", 1145.76, 1521.12], ["TopMetal2", 1902.88, 1521.12]]
sources.VSS = [["TopMetal2", 388.64, 17.34], ["TopMetal2", 1145.76, 17.34], ["TopMetal2", 1902.88, 17.34],
               ["TopMetal2", 388.64, 1506.12], ["TopMetal2", 1145.76, 1506.12], ["TopMetal2", 1902.88, 1506.12]]

# Scan lockup latches, one where a chain passes from one clock tree to the other

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low, added by the scan stage"

# AHB-Lite inputs that the slave does not need

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves every transfer alike, so burst kind and protection carry nothing it needs, and HTRANS[0] only tells SEQ from NONSEQ, which it treats the same"

# The GDS carries density fill (flow/fill.py), so the kit's density rules are checked on it

[decks]
density = true
