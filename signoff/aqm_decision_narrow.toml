include = "signoff/aqm_decision.limits.toml"
design = "designs/aqm_decision.json"

# Narrower outline revision. The decision unit is placed and routed again
# from the base revision's netlist, in the same outline and pin positions.
[files]
synth = "build/aqm_decision/synth/aqm_decision.v"
def = "build/narrow/aqm_decision/final.def"
gds = "build/narrow/aqm_decision/final.gds"

# Profile memories, typical view only
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.v"]

# Register files of the banks, for the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/aqm_decision.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqm_decision.shift.sdc"]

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
