include = "signoff/dalton_pol8.limits.toml"
# the build's description with the six-slice top's twelve tests, written by make top8-signoff-design
# (scripts/signoff_design.py); the build's own description lists the three tests of CI's eight-slice step
design = "build/designs/dalton_pol_eight_signoff.json"

[files]
synth = "build/dalton_pol8/1_synth.v"
odb = "build/dalton_pol8/6_final.odb"
gds = "build/dalton_pol8/6_final.gds"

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
lef = "build/pol_slice8/pol_slice.lef"
gds = "build/pol_slice8/6_final.gds"
lib = { slow = "build/pol_slice8/pol_slice_SS.lib", typical = "build/pol_slice8/pol_slice_TT.lib", fast = "build/pol_slice8/pol_slice_FF.lib" }
report = "build/signoff/pol_slice8/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after global placement"

# ring controller crossings; the top bit of each Gray pointer is merged with its binary count by synthesis
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_request_fifo.read_count[2]",
        "u_request_fifo.write_count[2]", "u_response_fifo.write_gray", "u_response_fifo.read_gray",
        "u_reg_master.core_ready"]
reason = "Gray pointers of the two ring FIFOs and the core-ready flag, each into a two-stage synchronizer; a Gray pointer's top bit equals its binary count's, and synthesis may merge the two; in run T7 it merged the request FIFO's read pointer, and in the eight-slice synthesis (run F1) its write pointer too, so each is named as the netlist has it"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.words", "u_response_fifo.words"]
reason = "FIFO words, read only at addresses below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage", "u_reset.u_ring_core_sync.stage"]
modes = ["func"]
reason = "the core reset pin reaches only its synchronizers, one in each clock domain; the ring_clk one reaches the ring side of the crossings through one more ring_clk flop, u_reset.ring_core_sampled, so that the logic there sees it at one edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.u_core_ring_sync.stage", "u_reset.u_ring_sync.stage"]
modes = ["func"]
reason = "the ring reset pin reaches only its synchronizers, one in each clock domain; the core_clk one reaches the core side of the crossings and the register master through one more core_clk flop, u_reset.core_ring_sampled, so that the logic there sees it at one edge"

# the slice number that the top writes into each grant
[[allow]]
what = "constant_output"
names = ["grant_data[9]", "grant_data[10]", "grant_data[11]", "grant_data[41]", "grant_data[42]", "grant_data[43]", "grant_data[73]", "grant_data[74]", "grant_data[75]", "grant_data[105]", "grant_data[106]", "grant_data[107]", "grant_data[137]", "grant_data[138]", "grant_data[139]", "grant_data[169]", "grant_data[170]", "grant_data[171]", "grant_data[201]", "grant_data[202]", "grant_data[203]", "grant_data[233]", "grant_data[234]", "grant_data[235]"]
reason = "the slice field of each grant is the number of the slice that sent it"
