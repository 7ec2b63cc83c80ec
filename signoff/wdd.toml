include = "signoff/wdd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wdd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/wdd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wdd_capture.sdc"]

# the kit's model of the register file has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
