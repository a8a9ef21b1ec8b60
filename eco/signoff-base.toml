design = "design.json"

[files]
synth = "build/synth/mce.synth.v"
def = "build/flow/final_base/mce.def"
gds = "build/flow/final_base/mce.gds"
