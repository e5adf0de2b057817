include = "signoff/vpu_quad.limits.toml"
design = "designs/vpu_quad.json"

[files]
synth = "build/vpu_quad/results/1_synth.v"
odb = "build/vpu_quad/results/6_final.odb"
gds = "build/vpu_quad/results/6_final.gds"
