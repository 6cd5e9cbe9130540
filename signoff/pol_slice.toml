include = "signoff/pol_slice.limits.toml"
design = "designs/pol_slice.json"

[files]
synth = "build/pol_slice/1_synth.v"
odb = "build/pol_slice/6_final.odb"
gds = "build/pol_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pol_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pol_slice.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after global placement"
