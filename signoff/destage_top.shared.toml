# MODES
[[mode]]
name = "func"
sdc = ["constraints/destage_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/destage_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/destage_top.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/destage_top.mbist.sdc"]

# PORT BUDGETS
# In the scan modes the tester applies and strobes every core port 16 ns from the edge, as it does scan.
[[timing.port]]
name = "rd_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "log_*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "flash*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# At the functional clock the scan ports keep the tester's share of the period (16 of 40 ns).
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The parity RAM runs on the kit's model. The mbist run with a planted port-B
# address fault needs the bench's own model, so make mbist-port-b runs it.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "destage_lane"
lef = "$lane_views/destage_lane.lef"
gds = "$lane_views/final.gds"
report = "$lane_report"
lib = { slow = "$lane_views/destage_lane_slow.lib", typical = "$lane_views/destage_lane_typ.lib", fast = "$lane_views/destage_lane_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester's reset reaches every register directly"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["power_fault"]
reason = "the supply monitor's output, with no clock"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "resets the TAP alone and is released with tms high, so the controller stays in Test-Logic-Reset whichever tck edge sees the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request*"]
to = ["u_mbist_ctrl.u_request_sync.meta*"]
reason = "MBIST start request, a level held by the TAP until acknowledged, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.mbist_acknowledge*"]
to = ["u_tap.u_acknowledge_sync.meta*"]
reason = "acknowledge of the MBIST start request, synchronized into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.mbist_status*"]
to = ["u_tap.g_status_sync*.meta*"]
reason = "MBIST status register. Each bit has its own synchronizer into tck, and the TAP takes a value only after two equal samples"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "the TAP's SCAN_MODE register, written before a scan test and held until Test-Logic-Reset"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rd_arsize", "rd_arburst", "rd_arlen[1]", "rd_arlen[2]", "rd_arlen[3]", "rd_arlen[4]", "rd_arlen[5]", "rd_arlen[6]",
         "rd_arlen[7]", "rd_arid[3]", "rd_araddr[0]", "rd_araddr[1]", "rd_araddr[2]", "rd_araddr[3]", "rd_araddr[4]"]
reason = "fixed by the read port's protocol: 32-byte INCR bursts of one or two beats, aligned, with IDs 0 to 4"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are inserted after placement, and the RTL declares the scan ports with the outputs tied low"

[[allow]]
what = "unread_input"
names = ["rd_rlast", "rd_rresp[0]"]
reason = "the interface accepts rd_rlast without using it, since the top issues the burst length itself, and rd_rresp 0 and 1 are both good, so only bit 1 marks a read error"

# POWER
# Sustained destage, when all four lanes stream, is the heaviest load; the
# workload run prints its window.
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
mode = "func"
# The chip's five taps per rail land on the TopMetal1 bars, at a tenth, three
# tenths, half, seven tenths and nine tenths of the die's width.
sources.VDD = [["TopMetal1", 401.42, 2513.36], ["TopMetal1", 1204.27, 2513.36], ["TopMetal1", 2007.12, 2513.36], ["TopMetal1", 2809.97, 2513.36], ["TopMetal1", 3612.82, 2513.36]]
sources.VSS = [["TopMetal1", 401.42, 11.68], ["TopMetal1", 1204.27, 11.68], ["TopMetal1", 2007.12, 11.68], ["TopMetal1", 2809.97, 11.68], ["TopMetal1", 3612.82, 11.68]]
