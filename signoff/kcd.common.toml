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
names = ["upd_data[4]", "upd_data[5]", "upd_data[6]", "upd_data[7]", "upd_data[32]", "upd_data[33]", "upd_data[34]", "upd_data[35]", "upd_data[36]", "upd_data[37]", "upd_data[38]", "upd_data[39]", "upd_data[40]", "upd_data[41]", "upd_data[42]", "upd_data[43]", "upd_data[44]", "upd_data[45]", "upd_data[46]", "upd_data[47]", "upd_data[48]", "upd_data[49]", "upd_data[50]", "upd_data[51]", "upd_data[52]", "upd_data[53]", "upd_data[54]", "upd_data[55]", "upd_data[56]", "upd_data[57]", "upd_data[58]", "upd_data[59]", "upd_data[60]", "upd_data[61]", "upd_data[62]", "upd_data[63]", "upd_data[64]", "upd_data[65]", "upd_data[66]", "upd_data[67]", "upd_data[68]", "upd_data[69]", "upd_data[70]", "upd_data[71]", "upd_data[72]", "upd_data[73]", "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]", "upd_data[78]", "upd_data[79]", "upd_data[80]", "upd_data[81]", "upd_data[82]", "upd_data[83]", "upd_data[84]", "upd_data[85]", "upd_data[86]", "upd_data[87]", "upd_data[88]", "upd_data[89]", "upd_data[90]", "upd_data[91]", "upd_data[92]", "upd_data[93]", "upd_data[94]", "upd_data[95]", "upd_data[96]", "upd_data[97]", "upd_data[98]", "upd_data[99]", "upd_data[100]", "upd_data[101]", "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]", "upd_data[106]", "upd_data[107]", "upd_data[108]", "upd_data[109]", "upd_data[110]", "upd_data[111]", "upd_data[112]", "upd_data[113]", "upd_data[114]", "upd_data[115]", "upd_data[116]", "upd_data[117]", "upd_data[118]", "upd_data[119]", "upd_data[120]", "upd_data[121]", "upd_data[122]", "upd_data[123]", "upd_data[124]", "upd_data[125]", "upd_data[126]", "upd_data[127]", "upd_data[128]", "upd_data[129]", "upd_data[130]", "upd_data[131]", "upd_data[132]", "upd_data[133]", "upd_data[134]", "upd_data[135]", "upd_data[136]", "upd_data[137]", "upd_data[138]", "upd_data[139]", "upd_data[140]", "upd_data[141]", "upd_data[142]", "upd_data[143]", "upd_data[144]", "upd_data[145]", "upd_data[146]", "upd_data[147]", "upd_data[148]", "upd_data[149]", "upd_data[150]", "upd_data[151]", "upd_data[152]", "upd_data[153]", "upd_data[154]", "upd_data[155]", "upd_data[156]", "upd_data[157]", "upd_data[158]", "upd_data[159]", "upd_data[160]", "upd_data[161]", "upd_data[162]", "upd_data[163]", "upd_data[164]", "upd_data[165]", "upd_data[166]", "upd_data[167]"]
reason = "an update only invalidates the cached copies of its key index, because every fill reads the context from memory (interface specification, context update port)"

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


# via enclosure on two opposite sides, measured on every cut of the layout
[decks]
own = ["signoff/decks/via_enclosure.drc"]
