include = "signoff/cep_top.limits.toml"
design = "designs/cep_top.json"

[files]
synth = "build/cep_top_route/synth.v"
def = "build/cep_top/final.def"
gds = "build/cep_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "cep_part"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops, their chains and the clock gates' test enables are put in after synthesis"
