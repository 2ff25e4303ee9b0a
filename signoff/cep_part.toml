include = "signoff/cep_part.limits.toml"
design = "designs/cep_part.json"

[files]
synth = "build/cep_part/synth.v"
def = "build/cep_part/final.def"
gds = "build/cep_part/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/cep_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cep_part_shift.sdc"]

# Port budgets, derived from the top's in the plan, section "Port budgets"
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["line_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ing_*", "egr_*", "cfg_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM Liberty's max_capacitance on A_DOUT is 6.4e-14 in pF, which no load meets; the SDC holds these pins to the 64 fF that the delay tables reach"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "while shifting, test_mode drives every flip-flop reset straight from rst_n, which the tester times like any other input"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the partition's own reset synchronizer"

[[allow]]
what = "unread_input"
names = ["ing_keep[0]"]
reason = "keep bits are contiguous from lane 0 (\"Titlis-CEP interfaces\", opening section), so lane 0 of every word holds a byte and the depacketizer counts bytes from the top keep bit down; its register is removed by synthesis"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops, their chains and the clock gates' test enables are put in after synthesis"

[[coverage.exclude]]
module = "cep_line_out"
text = ["default: row_base = 10'd0;"]
reason = "the output row counter counts 0 to 8 and returns to 0 after row 8 or on a frame marker, so no input gives it another value"

[[coverage.exclude]]
module = "cep_buffer_mgr"
text = ["path_index = (int'(path) < CEP_PATHS) ? int'(path) : 0;"]
reason = "the line side decodes a path as the column modulo 3, and with CEP_PATHS = 3 every such path exists, so the guard's fallback serves only builds with fewer paths"

[[coverage.exclude]]
module = "cep_buffer_mgr"
text = ["state[k] <= j1_known[k] ? ST_ALIGN : ST_FILL;"]
reason = "the drain is entered only from play, a path plays only with a known J1, and only a restart of the stream clears it, which also leaves the drain; so the drain always ends with the J1 known"
