# The part of the top's sign-off configuration that both revisions share: the partitions' and srams'
# views other than the pipeline's, the modes, scan, port budgets, allowances and crossings.

[[macro]]
name = "kcd_dir"
lef = "build/kcd_dir/kcd_dir.lef"
gds = "build/kcd_dir/6_final.gds"
lib = { slow = "build/kcd_dir/kcd_dir_slow.lib", typical = "build/kcd_dir/kcd_dir_typical.lib", fast = "build/kcd_dir/kcd_dir_fast.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/kcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kcd.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan, and after global placement the top's own flops are stitched between u_core_lockup* and scan_out and on the fabric chain"

# scan ports keep one register stage of the top's budget in both modes
[[timing.port]]
name = ["scan*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan shift keeps the functional budgets, which the specification gives for the functional mode only
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[allow]]
what = "latch"
names = ["u_*_lockup*"]
reason = "lockup latches of the four core scan chains, in the top's RTL in front of each partition and after the last, open on the low phase so that a chain crosses the partitions' clock skew"

[[allow]]
what = "unread_input"
names = ["fill_rsp_data[16]", "fill_rsp_data[17]", "fill_rsp_data[18]", "fill_rsp_data[19]", "fill_rsp_data[20]", "fill_rsp_data[21]", "fill_rsp_data[22]", "fill_rsp_data[23]", "fill_rsp_data[24]", "fill_rsp_data[25]", "fill_rsp_data[26]", "fill_rsp_data[27]", "fill_rsp_data[28]", "fill_rsp_data[29]", "fill_rsp_data[30]", "fill_rsp_data[31]"]
reason = "bits 31:16 of the fill response are reserved and ignored (interface specification, fill response port)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only bit 1 of HTRANS tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and a BUSY needs no response of its own"

# clock-domain crossings between clk_core and clk_fab, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset, synchronized in the core domain by its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fabric_reset_sync.stage1"]
reason = "asynchronous fabric reset, synchronized in the fabric domain by its two-stage reset synchronizer"

# In the shift mode test_mode selects the reset synchronizers' test bypass, so the raw resets reach
# the registers and the tester drives them directly.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "scan test: test_mode bypasses both reset synchronizers so that the tester controls the resets; the resets are held inactive while shifting and capturing, and the path is timed by set_max_delay"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_counter_bridge.acknowledge", "u_counter_bridge.core_ready", "u_counter_bridge.core_running"]
reason = "counter request and acknowledge handshake and the core domain's status, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_number", "u_ahb_slave.request_counter", "u_ahb_slave.request_clear", "u_ahb_slave.request_write"]
reason = "request word held by the fabric domain from the request until the acknowledge, sampled by the core domain after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counter_bridge.read_data"]
reason = "read word held by the core domain from the acknowledge until the next request, sampled by the fabric domain after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_dir.ans_data[7]", "u_dir.ans_data[8]", "u_dir.ans_data[9]"]
reason = "the directory ties the top three status bits of its answers low (an answer's status is 0 or 1), so its timing view has no arc for them"

[[retimed]]
registers = ["u_fill_return.u_answer_queue.read_ptr"]
reason = "synthesis recodes the answer queue's read pointer as a state machine, into flops without names"
