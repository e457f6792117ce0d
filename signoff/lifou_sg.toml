include = ["signoff/lifou_sg.limits.toml", "signoff/lifou_sg.power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/lifou_sg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/lifou_sg/base/6_final.odb"
gds = "build/flow/results/asap7/lifou_sg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lifou_sg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lifou_sg_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched by the flow after synthesis"
