include = "signoff/dalton_pol.limits.toml"
design = "$design_file"

# the eight-slice build is checked with -D design_file=designs/dalton_pol_eight.json
[vars]
design_file = "design.json"

[files]
synth = "build/dalton_pol/1_synth.v"
odb = "build/dalton_pol/6_final.odb"
gds = "build/dalton_pol/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dalton_pol.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dalton_pol.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "pol_slice"
lef = "build/pol_slice/pol_slice.lef"
gds = "build/pol_slice/6_final.gds"
lib = { slow = "build/pol_slice/pol_slice_SS.lib", typical = "build/pol_slice/pol_slice_TT.lib", fast = "build/pol_slice/pol_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after global placement"
