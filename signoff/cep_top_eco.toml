# Release 1.1: the short-packet counter as a functional ECO on the routed top of release 1.0
# The entries after [frozen] are those of signoff/cep_top.toml, since the ECO keeps the top's
# macros, modes, crossings and exceptions.
include = "signoff/cep_top.limits.toml"
name = "cep_top-eco"
design = "designs/cep_top_eco.json"

[files]
synth = "build/cep_eco/synth/synth.v"
def = "build/cep_eco/final.def"
gds = "build/cep_eco/final.gds"

# The ECO starts from the routed 1.0 top and may only add the new logic. The new flops take clock
# leaves, and where a leaf has no free slot an added clock buffer, so the tree changes by those
# sinks and buffers alone. Gates of the replaced cones that drive nothing any more are removed.
# The exceptions are the new flops, the edit's clock buffers (eco_r11_clock_*) and the gates that
# the edit removed, as its table of changes lists them (build/cep_eco/changes.tsv).
[frozen]
start = "build/cep_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_dispatch.match_whole$_DFF_PP0_", "u_dispatch.short_drop$_DFF_PP0_", "u_dispatch.target_whole$_DFF_PP0_",
  "u_regs.short_count*", "eco_r11_clock_*", "_22113_", "_22131_", "_23507_", "_24469_", "_24476_", "_24478_",
  "_24479_", "_24484_", "_24486_", "_24487_", "_24488_", "_24489_", "_24490_", "_24491_", "_24492_", "_24493_",
  "_24494_", "_24495_", "_24496_", "_24497_", "_24498_", "_24499_", "_24500_", "_24501_", "_24503_", "_24504_",
  "_24505_", "_24506_", "_24507_", "_24508_", "_24509_", "_24511_", "_24512_", "_24513_", "_24514_", "_24515_",
  "_24516_", "_24518_", "_24519_", "_24520_", "_24521_", "_24522_", "_24523_", "_24524_", "_24525_", "_24527_",
  "_24529_", "_24530_", "_24531_", "_24534_", "_24536_", "_24537_", "_24538_", "_24539_", "_24540_", "_24541_",
  "_24542_", "_24543_", "_24544_", "_24545_", "_24546_", "_24547_", "_24548_", "_28395_", "_28584_", "fanout15404",
  "load_slew16206", "load_slew19604", "load_slew20049", "rebuffer12088", "remap18700", "remap18701"
]
reason = "the added flops and clock buffers join the clock tree, and gates of the replaced cones that no longer drive anything are removed"

# ECO targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1500

[[goal]]
figure = "die_area_um2"
min = 8426167
max = 8426168

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's own sign-off run at this grade, which levels and power read. Without it the
# command takes whichever run of the same layout it finds, the 133 MHz one included.
[[macro]]
name = "cep_part"
report = "build/signoff/cep_part/report.json"
lef = "build/cep_part/views/cep_part.lef"
gds = "build/cep_part/final.gds"
lib = { slow = "build/cep_part/views/cep_part_slow.lib", typical = "build/cep_part/views/cep_part_typ.lib", fast = "build/cep_part/views/cep_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cep_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cep_top_shift.sdc"]

[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the SRAM Liberty's max_capacitance on A_DOUT is 6.4e-14 in pF, which no load meets; the SDC holds these pins to the 64 fF that the delay tables reach"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words and bits 1:0 of the APB address are ignored (\"Titlis-CEP interfaces\", Top-level ports), so synthesis removes them"

# Clock-domain crossings
# Both resets are caught in both domains. In shift mode no crossing is searched, because test_mode
# makes each domain's catch take that domain's own reset.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.*", "u_apb_reset.*", "u_apb.u_core_catch.*", "u_apb.u_apb_catch.*"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in each domain (\"Titlis-CEP interfaces\", Clocks and resets)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func"]
reason = "each partition catches rst_n in its own reset synchronizer, which the partition's own crossings check judges as a reset scheme; the abstract hides it here"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.u_core_up.q"]
reason = "APB request and acknowledge toggles, and the APB side's view of the core reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_addr", "u_apb.hold_write", "u_apb.hold_wdata", "u_apb.hold_strb"]
reason = "the held access is loaded only while the request toggle is idle and is taken into the core domain once the synchronized request toggles, so it is stable for at least two clk cycles before it is sampled"

[[crossing]]
scheme = "qualified"
from = ["u_apb.result_rdata", "u_apb.result_error"]
reason = "the result is written before the acknowledge toggles and read by the APB side only once the synchronized acknowledge matches the request"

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

[[coverage.exclude]]
module = "cep_depacketizer"
text = ["path_index = (int'(path) < CEP_PATHS) ? int'(path) : 0;"]
reason = "the dispatcher sends partition p only path q mod P of a matching path q, so a partition never sees a path number it lacks (the partition's own runs send one and cover the fallback there)"

[[coverage.exclude]]
module = "cep_egress"
text = ["if (32'(head_path[part]) < CEP_PATHS) begin"]
reason = "a partition's packetizer sends only its own paths 0 to CEP_PATHS - 1, so the egress never looks up a path number beyond them"

[[coverage.exclude]]
module = "cep_dispatch"
text = ["if (header_word && head_last) begin"]
reason = "a packet that ends within the whole words of its transport header ends before word 5, so the dispatcher's decision sees its exact length and drops it as too short; such a packet never reaches the send side"
