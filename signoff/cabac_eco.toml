# CABAC encoder after the kit-update ECO

include = ["signoff/cabac.limits.toml", "signoff/cabac_eco_moved.toml"]
design = "design.json"

[vars]
results = "build/cabac_eco/results/asap7/cabac/eco"
stage = "6_final"
kit = "build/kit_update"

# ECO results on the synthesized netlist of the frozen design
[files]
synth = "build/cabac/synth/cabac.v"
def = "$results/$stage.def"
gds = "$results/$stage.gds"

# Corners with the updated extraction rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

# Layout kept from the frozen design. The cells under except, in signoff/cabac_eco_moved.toml, are
# the replaced cells that grew into a neighbour, legalized with every other cell locked.
[frozen]
start = "build/cabac/results/asap7/cabac/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "replaced cells that outgrew their place in the row moved to the nearest free sites, every other cell locked"

# Macros with the project's own simulation models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cabac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_shift.sdc"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["gen_lanes*.u_lane.u_byte_fifo.write_gray*", "gen_lanes*.u_lane.u_byte_fifo.read_gray*"]
reason = "byte FIFO pointers, Gray-coded, one pair per lane"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.core_running", "u_reset_control.out_running"]
reason = "each domain's release from reset, a level that the other domain waits for"

[[crossing]]
scheme = "qualified"
from = ["gen_lanes*.u_lane.u_byte_fifo.side[*"]
reason = "end-of-substream flag and byte count of each FIFO word, read only after the write pointer that covers them has crossed"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "out_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a synchronizer in both domains"

# Inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["bin_data[60]", "bin_data[61]"]
reason = "bits 61:60 of a bin word are zero by the interface specification and carry nothing"

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Registers whose next state synthesis simplified from reset on
[[retimed]]
registers = ["gen_lanes*.u_lane.u_binarizer.*", "gen_lanes*.u_lane.u_coder.*", "gen_lanes*.u_lane.u_config.*", "gen_lanes*.u_lane.u_snapshot.*"]
reason = "synthesis simplifies these registers' next state with facts that hold from reset on (the range's top bit is set after every renormalization, the group FIFO's count never passes its depth), so the register-by-register comparison from arbitrary start states differs at 276 of them; the project's equivalence job proves the placed netlist equal to the RTL from reset, and the final netlist is proved equal to the synthesized one"
