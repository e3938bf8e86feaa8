include = "signoff/aqm_bank.limits.toml"
design = "designs/aqm_bank.json"

[files]
synth = "build/aqm_bank/synth/aqm_bank.v"
def = "build/aqm_bank/final.def"
gds = "build/aqm_bank/final.gds"

# Register files, typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

# Profile memories of the decision unit, for the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/aqm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_bank.shift.sdc"]

# Partition ports, half of the period on each side of the pin
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[power]
workload = "test=workload"
