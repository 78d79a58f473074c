include = ["signoff/juazeiro.limits.toml", "signoff/juazeiro.common.toml"]
design = "design.json"

[files]
synth = "build/juazeiro/synth/juazeiro.v"
odb = "build/juazeiro/final/juazeiro.odb"
gds = "build/juazeiro/final/juazeiro.gds"
