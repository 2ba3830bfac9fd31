include = "signoff/salida_agg64.limits.toml"
design = "designs/salida_agg64.json"

[files]
synth = "build/salida_agg64/synth/salida_agg64.v"
def = "build/salida_agg64/flow/final/salida_agg64.def"
gds = "build/salida_agg64/flow/final/salida_agg64.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout reads a copy of the SRAM LEF with antenna gate areas on its inputs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/salida_agg64/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# Simulation takes an own model of the macro, which stops with an error where
# the kit's model only warns: a write and a read of one row.
model = ["tb/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and chains are added in the layout. The RTL only ties the scan outputs low."

[[crossing]]
scheme = "synchroniser"
from = ["u_agg.u_timestamp.gray"]
reason = "The timestamp Gray count on clk_ts enters a two-stage synchronizer on clk_core. One bit changes at each clk_ts edge."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ts_rst_n"]
modes = ["func"]
reason = "Both resets come from the chip reset controller and pass a two-stage synchronizer in each domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "ts_rst_n"]
modes = ["shift"]
reason = "In shift the synchronizers are bypassed, so rst_n reaches every clear directly. The tester drives both resets on clk_core, and the shift SDC times them as inputs."

[[timing.macro_pin]]
name = ["u_agg.u_pool.*.u_macro/addr0*", "u_agg.u_pool.*.u_macro/addr1*", "u_agg.u_pool.*.u_macro/wmask0*"]
reason = "The SRAM view limits these pins to 0.04 ns, which no cell of the kit can drive. They are held to the 0.5 ns of the SDC, which is the SRAM limit on its other inputs."

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "The slave serves 32-bit transfers only, so the byte lane bits of the address are not read, and it treats NONSEQ and SEQ alike, so HTRANS[0] is not read. The ports stay for AHB-Lite."

# OUTLINE AT RTL FREEZE
# The outline is fixed from here on: the 3:2 die that the floorplan script
# derived from the first synthesis for 45% utilization of the core less the
# PLL keep-out, as the floorplan notes give it.
[[goal]]
figure = "die_width_um"
min = 3881.99
max = 3882.01

[[goal]]
figure = "die_height_um"
min = 2587.99
max = 2588.01

[[goal]]
figure = "core_width_um"
min = 3861.69
max = 3861.71

[[goal]]
figure = "core_height_um"
min = 2564.95
max = 2564.97
