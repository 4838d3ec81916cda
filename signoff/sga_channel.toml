include = "signoff/sga_channel.limits.toml"
design = "designs/sga_channel.json"

[files]
synth = "build/sga_channel/synth.v"
odb = "build/sga_channel/final.odb"
gds = "build/sga_channel/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sga_channel/func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sga_channel/scan.sdc"]

# the top's register and up to 400 um of buffered wire take 5.20 ns of each
# registered boundary path, and its reset tree takes half the period to reach the pin
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"

# window words run the spine and up to 4.6 ns of the merger's logic with no top register
# (Specification, Channel boundary)
[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 5.6]
load_ff = 200

# every output drives the spine's wire to the band
[[timing.port]]
name = "crd_valid"
modes = ["func"]
load_ff = 200

[[timing.port]]
name = "bist_dout*"
modes = ["func"]
load_ff = 200

[[timing.port]]
name = "bist_idle"
modes = ["func"]
load_ff = 200

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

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

[[extra_bench]]
top = "sga_channel_tb"
files = ["tb/sga_channel_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=partial +seed=3",
  "+test=partial +seed=8",
  "+test=credits +seed=4",
  "+test=bist +seed=5",
  "+test=reset +seed=6",
  "+test=soak +seed=7"
]
