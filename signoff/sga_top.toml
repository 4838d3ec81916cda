include = "signoff/sga_top.limits.toml"
design = "design.json"
# the decks and flat timing at the top take hours; every tool time-out is multiplied
patience = 4

[files]
synth = "build/sga_top/synth.v"
odb = "build/sga_top/final.odb"
gds = "build/sga_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sga_top/func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sga_top/scan.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# shift runs at 50 ns; the tester's pins get a fifth of the period each way
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "synchroniser"
from = ["u_dma_port.in_wptr", "u_dma_port.out_rptr", "u_dma_port.quiet"]
reason = "Gray write pointer of the ingress FIFO and Gray read pointer of the egress FIFO, four stages into the core domain. quiet takes five, so that it never overtakes the last write"

[[crossing]]
scheme = "synchroniser"
from = ["u_dma_port.in_rptr", "u_dma_port.out_wptr", "u_dma_port.core_ready", "u_dma_port.close_request"]
reason = "Gray read pointer of the ingress FIFO, Gray write pointer of the egress FIFO and the open and close handshakes, two stages into the dma domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_dma_port.u_dma_reset_sync.stage[1]"]
to = ["u_dma_port.u_down_sync.stage"]
reason = "reset state of the dma domain, two stages into the core domain, where it holds both FIFOs closed until their pointers are cleared"

[[crossing]]
scheme = "qualified"
from = ["u_dma_port.g_in_entry[*].entry"]
reason = "ingress FIFO words, read in the core domain only after the Gray write pointer that covers them has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_dma_port.g_out_entry[*].g_half[*].word", "u_dma_port.g_out_entry[*].header"]
reason = "egress FIFO words, read in the dma domain only after the Gray write pointer that covers them has crossed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "dma_rst_n"]
to = ["u_reset_sync.stage", "u_dma_port.u_dma_reset_sync.stage"]
reason = "asynchronous reset pins, asserted at once and released through a two-stage synchronizer in each domain. rst_n also resets the dma domain"

[[crossing]]
scheme = "other"
modes = ["scan"]
from = ["rst_n", "dma_rst_n"]
reason = "in test mode every register takes its reset straight from the pin, which the tester holds steady while the chains shift"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "sga_channel"
lef = "build/sga_channel/views/sga_channel.lef"
gds = "build/sga_channel/views/sga_channel.gds"
lib = { slow = "build/sga_channel/views/sga_channel_slow_1p08V_125C.lib", typical = "build/sga_channel/views/sga_channel_typ_1p20V_25C.lib", fast = "build/sga_channel/views/sga_channel_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en and test_mode low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["cmd*_link[11]", "cmd*_link[12]", "cmd*_link[13]", "cmd*_link[14]", "cmd*_link[15]"]
reason = "the link entry's bits 15 to 11 are reserved: a link write stores them as zero whatever the command carries (Interface, link entry)"

# Over 10,000 cells a release run leaves the kit's extra rules out, and so does every run of
# the top here. On the third route's GDS the extra decks that ended read 0 errors.
[decks]
extra_rules = false
