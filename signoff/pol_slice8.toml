include = "signoff/pol_slice8.limits.toml"
design = "designs/pol_slice.json"

[files]
synth = "build/pol_slice8/1_synth.v"
odb = "build/pol_slice8/6_final.odb"
gds = "build/pol_slice8/6_final.gds"

# the updated kit from make kit-update: Liberty without the banned cells, and M2 to M5 capacitance raised by 10%;
# the derivative is synthesized on it, so no netlist holds a banned cell
[[corner]]
name = "SS"
role = "slow"
rc = "max"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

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

# the released slice's port budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["desc_data[9]", "desc_data[10]", "desc_data[11]"]
reason = "the slice number in a descriptor's service field is checked by the top's input stage"

[[allow]]
what = "constant_output"
names = ["grant_data[9]", "grant_data[10]", "grant_data[11]"]
reason = "the top writes the slice number into the service field of each grant"
