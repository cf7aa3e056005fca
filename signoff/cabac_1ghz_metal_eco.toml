# CABAC encoder sign-off configuration, metal-only change of the 1 GHz speed grade

include = "signoff/cabac_1ghz.limits.toml"
design = "design_cabac_1ghz_metal_eco.json"

[vars]
results = "build/cabac_1ghz_metal_eco/results/asap7/cabac/metal_eco"
stage = "6_final"
kit = "build/kit_update"

# The change's layout, and the synthesis of the patched RTL that it must equal
[files]
synth = "build/cabac_1ghz_metal_eco/synth/cabac.v"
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

# Every base layer, the clock tree, the pins and the outline of the speed grade with spares. The changed nets
# are routed on M2 to M6 alone, so the wires of M7 to M9 and the vias above M6 stay as the base has them.
[frozen]
start = "build/cabac_1ghz/results/asap7/cabac/base/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only change: spare cells wired in place of their ties, with every cell, the clock tree and the upper metal of the speed grade kept"

# The change touches no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
sdc = ["constraints/cabac_1ghz_func.sdc"]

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

# MVD sign registers
[[retimed]]
registers = ["gen_lanes*.u_lane.u_binarizer.next_sign*"]
reason = "synthesis keeps these 8 registers with the RTL's next state, but the RTL check reads the one-bit unpacked array next_sign [2] as a vector with element 0 on bit 1, while the netlist names element 0 next_sign[0]. Paired by name, the x and y signs of each lane swap, and without this entry all 8 differ."

[[retimed]]
registers = ["gen_lanes*.u_lane.u_binarizer.current_sign*"]
reason = "current_sign [2] is read in the same reversed order. Its own next state still pairs, because it copies next_sign, but an MVD bypass run carries the sign into bits 3:0 of the group FIFO words and head, so without this entry 265 of those 272 bits differ and 7 are undecided. With both entries the check proves every register."
