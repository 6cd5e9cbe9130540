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

# the slice's own port budgets, derived from the top's in the run records: the top keeps 800 ps of each
# port path across the spine, and shift mode keeps 5 ns of its 10 ns period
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

# the slice field of a service number is the top's
[[allow]]
what = "unread_input"
names = ["desc_data[9]", "desc_data[10]", "desc_data[11]"]
reason = "the slice number in a descriptor's service field is checked by the top's input stage"

[[allow]]
what = "constant_output"
names = ["grant_data[9]", "grant_data[10]", "grant_data[11]"]
reason = "the top writes the slice number into the service field of each grant"
