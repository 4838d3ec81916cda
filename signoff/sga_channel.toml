include = "signoff/sga_channel.limits.toml"
design = "designs/sga_channel.json"

[files]
synth = "build/sga_channel/synth.v"
odb = "build/sga_channel/final.odb"
gds = "build/sga_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en and test_mode low"

[power]
workload = "test=workload"
