include = "signoff/vpu_top.limits.toml"
design = "designs/vpu_top.json"

[files]
synth = "build/vpu_top/results/1_synth.v"
odb = "build/vpu_top/results/6_final.odb"
gds = "build/vpu_top/results/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "vpu_quad"
lef = "build/vpu_quad/results/vpu_quad.lef"
gds = "build/vpu_quad/results/6_final.gds"
lib = { slow = "build/vpu_quad/results/vpu_quad_slow.lib", fast = "build/vpu_quad/results/vpu_quad_fast.lib" }
