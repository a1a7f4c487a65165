include = ["signoff/vaduz_hist_133.limits.toml", "signoff/power_sources.toml"]
design = "design_133.json"

[files]
synth = "build/synth/vaduz_hist.v"
def = "build/flow/9_final.def"
gds = "build/flow/vaduz_hist.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/vaduz_hist_func.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/vaduz_hist_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vaduz_hist_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_a_fifo.wr_gray", "u_lane_b_fifo.wr_gray", "u_lane_a_fifo.rd_gray", "u_lane_b_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step; the write pointer has two receiver flops behind its synchronizer so that the flush acts first"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_a_fifo.lane_up", "u_lane_b_fifo.lane_up", "u_lane_a_fifo.read_closed", "u_lane_b_fifo.read_closed", "u_lane_a_fifo.write_open", "u_lane_b_fifo.write_open", "u_frame_ctrl.core_ready"]
reason = "FIFO flush handshake levels: lane out of reset, core read side flushed, lane write side open, core out of reset and clear sweep done"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle", "u_ring.config_open"]
reason = "configuration update toggle, and the ring's configuration-open level, low from a ring reset to the edge on which the shadow takes its defaults, that blocks the receivers' loads"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_status.request", "u_lane_a_status.request", "u_lane_b_status.request", "u_core_status.acknowledge", "u_lane_a_status.acknowledge", "u_lane_b_status.acknowledge"]
reason = "status snapshot handshake toggles"

[[crossing]]
scheme = "qualified"
from = ["u_lane_a_fifo.g_entry[*].entry_data", "u_lane_b_fifo.g_entry[*].entry_data"]
reason = "FIFO words, without reset, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "configuration held in the ring domain between updates and through a ring reset, loaded on the synchronized update toggle while the configuration-open level is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_status.snapshot", "u_lane_a_status.snapshot", "u_lane_b_status.snapshot"]
reason = "status snapshots, without reset, held in the source domain until the ring side's synchronized acknowledge copies them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_a_rst_n", "lane_b_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through each domain's reset synchronizer"

# CAPTURE-MODE CROSSINGS
# Test mode bypasses the reset synchronizers, and scan_en is live in capture alone.
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["capture"]
reason = "scan enable into the SE, SCE and SRAM enable pins of all four domains; the tester changes it only while every clock is stopped for at least one 40 ns period, so it is settled before the next edge in any domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_a_rst_n", "lane_b_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers: each reset pin clears its own flops directly, and ring_rst_n, through the ring's configuration-open flop, reaches the first stages of the core's and both lanes' ring-open synchronizers; the tester holds every reset pin high through load, capture and unload and changes one only while every clock is stopped"
