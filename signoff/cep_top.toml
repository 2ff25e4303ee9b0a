include = "signoff/cep_top.limits.toml"
design = "designs/cep_top.json"

[files]
synth = "build/cep_top/synth.v"
def = "build/cep_top/final.def"
gds = "build/cep_top/final.gds"
