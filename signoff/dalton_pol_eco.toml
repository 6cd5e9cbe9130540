include = ["signoff/dalton_pol.limits.toml", "build/dalton_pol_eco/frozen_except.toml"]
design = "design.json"

# the frozen level that the ECO starts from; a snapshot is checked with -D frozen=FOLDER
[vars]
frozen = "build/dalton_pol"

[files]
synth = "$frozen/1_synth.v"
odb = "build/dalton_pol_eco/6_final.odb"
gds = "build/dalton_pol_eco/6_final.gds"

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
reason = "the kit update bans XOR2, XNOR2 and inverters below x2 in the top's own logic. Each INVx1 becomes an INVx2, and each XOR2 or XNOR2 is removed for two new cells (eco_*), so the excepted start cells are the removed gates, the inverters that legalization had to shift to make room for their wider size, and the cells that timing repair resized and moved. The slice instances keep their places and take the ECO'd slice views"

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
lef = "build/pol_slice_eco/pol_slice.lef"
gds = "build/pol_slice_eco/6_final.gds"
lib = { slow = "build/pol_slice_eco/pol_slice_SS.lib", typical = "build/pol_slice_eco/pol_slice_TT.lib", fast = "build/pol_slice_eco/pol_slice_FF.lib" }
report = "build/signoff/pol_slice_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after global placement"

# ring controller crossings; the top bit of each Gray pointer is merged with its binary count by synthesis
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_request_fifo.read_count[2]",
        "u_response_fifo.write_gray", "u_response_fifo.read_gray", "u_reg_master.core_ready"]
reason = "Gray pointers of the two ring FIFOs and the core-ready flag, each into a two-stage synchronizer; a Gray pointer's top bit equals its binary count's, and synthesis may merge the two; in run T7 it merged the request FIFO's read pointer but not its write pointer, so each is named as the netlist has it"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.words", "u_response_fifo.words"]
reason = "FIFO words, read only at addresses below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage", "u_reset.u_ring_core_sync.stage"]
modes = ["func"]
reason = "the core reset pin reaches only its synchronizers, one in each clock domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_core_ring_sync.stage", "u_reset.u_ring_sync.stage"]
modes = ["func"]
reason = "the ring reset pin reaches only its synchronizers, one in each clock domain"

# ports of the two slices that this build leaves out, and the slice number that the top writes into each grant
[[allow]]
what = "constant_output"
names = ["color_data[132]", "color_data[133]", "color_data[154]", "color_data[155]",
         "grant_valid[6]", "grant_valid[7]",
         "grant_data[9]", "grant_data[10]", "grant_data[11]", "grant_data[41]", "grant_data[42]", "grant_data[43]", "grant_data[73]", "grant_data[74]", "grant_data[75]", "grant_data[105]", "grant_data[106]", "grant_data[107]", "grant_data[137]", "grant_data[138]", "grant_data[139]", "grant_data[169]", "grant_data[170]", "grant_data[171]",
         "grant_data[192]", "grant_data[193]", "grant_data[194]", "grant_data[195]", "grant_data[196]", "grant_data[197]", "grant_data[198]", "grant_data[199]", "grant_data[200]", "grant_data[201]", "grant_data[202]", "grant_data[203]", "grant_data[204]", "grant_data[205]", "grant_data[206]", "grant_data[207]", "grant_data[208]", "grant_data[209]", "grant_data[210]", "grant_data[211]", "grant_data[212]", "grant_data[213]", "grant_data[214]", "grant_data[215]", "grant_data[216]", "grant_data[217]", "grant_data[218]", "grant_data[219]", "grant_data[220]", "grant_data[221]", "grant_data[222]", "grant_data[223]", "grant_data[224]", "grant_data[225]", "grant_data[226]", "grant_data[227]", "grant_data[228]", "grant_data[229]", "grant_data[230]", "grant_data[231]", "grant_data[232]", "grant_data[233]", "grant_data[234]", "grant_data[235]", "grant_data[236]", "grant_data[237]", "grant_data[238]", "grant_data[239]", "grant_data[240]", "grant_data[241]", "grant_data[242]", "grant_data[243]", "grant_data[244]", "grant_data[245]", "grant_data[246]", "grant_data[247]", "grant_data[248]", "grant_data[249]", "grant_data[250]", "grant_data[251]", "grant_data[252]", "grant_data[253]", "grant_data[254]", "grant_data[255]",
         "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]"]
reason = "slices 6 and 7 are not built, so their grant and scan outputs are tied low and their colors are always red, and the slice field of each grant is the slice number"

[[allow]]
what = "unread_input"
names = ["grant_ready[6]", "grant_ready[7]", "slot_pulse[6]", "slot_pulse[7]", "scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]", "scan_in[29]", "scan_in[30]", "scan_in[31]"]
reason = "the mapper and scan ports of slices 6 and 7, which this build leaves out"
