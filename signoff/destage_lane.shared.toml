# MODES
[[mode]]
name = "func"
sdc = ["constraints/destage_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/destage_lane.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/destage_lane.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/destage_lane.mbist.sdc"]

# PORT BUDGETS
# Ports with a register on both sides of the boundary get half a period outside.
[[timing.port]]
name = "lane_ready"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "rdat_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "rdreq_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "job_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "cpl_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "mbist_*"
input_pct = [0, 50]
output_pct = [0, 50]

# The top's 4.2 ns at its flash pins, plus its port buffer and wire.
[[timing.port]]
name = "flash_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# At the functional clock the scan ports keep the tester's share of the period (16 of 40 ns).
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
# The parity RAM runs on the kit's model. The mbist run with a planted port-B
# address fault needs the bench's own model, so make mbist-port-b runs it.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The lane is tested where it stands, in the top's bench, so the top's RAMs
# need their models here too.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the lane's reset synchronizer, so the tester's reset reaches every register directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "released by the top's reset synchronizer and again by the lane's own"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "the TAP's SCAN_MODE register, written before a scan test and held until Test-Logic-Reset"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after placement, and the RTL declares the scan ports with the outputs tied low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rdreq_len", "rdreq_addr[0]"]
reason = "above EGRESS_DEPTH 8 the lane asks only for two-beat bursts from 64-byte aligned addresses"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while clk is low: the last element of each chain, where the top takes the bit half a cycle later, and beside the far flop of any stitch over 150 um"

# POWER
# Sustained destage, when all four lanes stream, is the heaviest load; the
# workload run prints its window.
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
mode = "func"
# The lane's straps are fed from one end each, VDD's from the top's north bar
# and VSS's from its south bar, so the sources sit at those ends of the straps
# and the drop along them counts here. Each feed point lies 36 um inside the
# strap's end, so that its 24 um square lies wholly on the strap: with the
# square on the strap's end (0 to 24 um), the solver left the first segment of
# the three east VSS straps unjoined in run L22 (no resistor between y = 25
# and 35 um, one from 18.9 to 2,095 um instead) and read 0.67%; with the
# square 24 um inside, or on the pin's own 1.64 um end, it read 0.40% and
# 0.41% (runs/closure_run.rst). The 36 um of strap left out drop 0.01%.
sources.VDD = [["TopMetal1", 22.08, 2065.68], ["TopMetal1", 99.36, 2065.68], ["TopMetal1", 176.64, 2065.68], ["TopMetal1", 253.92, 2065.68], ["TopMetal1", 331.20, 2065.68], ["TopMetal1", 408.48, 2065.68], ["TopMetal1", 485.76, 2065.68], ["TopMetal1", 563.04, 2065.68], ["TopMetal1", 640.32, 2065.68], ["TopMetal1", 717.60, 2065.68], ["TopMetal1", 794.88, 2065.68], ["TopMetal1", 872.16, 2065.68], ["TopMetal1", 949.44, 2065.68]]
sources.VSS = [["TopMetal1", 60.72, 36.0], ["TopMetal1", 138.00, 36.0], ["TopMetal1", 215.28, 36.0], ["TopMetal1", 292.56, 36.0], ["TopMetal1", 369.84, 36.0], ["TopMetal1", 447.12, 36.0], ["TopMetal1", 524.40, 36.0], ["TopMetal1", 601.68, 36.0], ["TopMetal1", 678.96, 36.0], ["TopMetal1", 756.24, 36.0], ["TopMetal1", 833.52, 36.0], ["TopMetal1", 910.80, 36.0]]
