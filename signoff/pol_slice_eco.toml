include = ["signoff/pol_slice.limits.toml", "build/pol_slice_eco/frozen_except.toml"]
design = "designs/pol_slice.json"

# the frozen level that the ECO starts from; a snapshot is checked with -D frozen=FOLDER
[vars]
frozen = "build/pol_slice"

[files]
synth = "$frozen/1_synth.v"
odb = "build/pol_slice_eco/6_final.odb"
gds = "build/pol_slice_eco/6_final.gds"

# the updated kit from make kit-update: Liberty without the banned cells, and M2 to M5 capacitance raised by 10%.
# The frozen synthesized netlist, which equiv, size and gatesim read, still holds banned cells: their installed
# models come from make kit-banned as extra_lib, each marked dont_use. The ECO'd netlist holds none (make eco-scan).
[[corner]]
name = "SS"
role = "slow"
rc = "max"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
extra_lib = ["build/kit/banned/asap7sc7p5t_*_SS_nldm_*_banned.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
extra_lib = ["build/kit/banned/asap7sc7p5t_*_TT_nldm_*_banned.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
extra_lib = ["build/kit/banned/asap7sc7p5t_*_FF_nldm_*_banned.lib"]
rcx = "build/kit/rcx_patterns.rules"

# the list of replaced and moved start cells is written by the ECO's report stage into the included file
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the kit update bans XOR2, XNOR2 and inverters below x2. Each INVx1 becomes an INVx2, and each XOR2 or XNOR2 is removed for two new cells (eco_*), so the excepted start cells are the removed gates, the inverters that legalization had to shift to make room for their wider size, and the cells that timing repair resized and moved"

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

# the same port budgets as the frozen slice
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
