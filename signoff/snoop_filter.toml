include = ["signoff/snoop_filter.limits.toml", "signoff/snoop_filter_bumps.toml", "signoff/snoop_filter_top.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/snoop_filter/1_synth.v"
def = "build/snoop_filter/6_final.def"
gds = "build/snoop_filter/6_final.gds"
