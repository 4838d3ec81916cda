include = "signoff/sga_top.limits.toml"
design = "design.json"

[files]
synth = "build/sga_top/synth.v"
odb = "build/sga_top/final.odb"
gds = "build/sga_top/final.gds"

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
