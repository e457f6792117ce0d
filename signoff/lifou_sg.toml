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

[[coverage.exclude]]
module = "lsg_engine"
text = ["default: begin"]
reason = "the state register is only ever loaded with the seventeen named states, and each has its own case item"

[[coverage.exclude]]
module = "lsg_engine"
text = ["end else if (host_op == 2'd2) begin"]
reason = "the window starts no host command for operations 0 and 3, so the engine only sees a static insert or a delete"

[[coverage.exclude]]
module = "lsg_engine"
text = ["if (aux_status == AUX_FULL) begin"]
reason = "a walk starts only with a free stash entry, and neither S7 nor a host insert takes the last free one, so the victim of a failed walk always finds an entry"

[[coverage.exclude]]
module = "lsg_stash"
text = ["end else if (any_free) begin"]
reason = "a walk starts only with a free stash entry, and neither S7 nor a host insert takes the last free one, so the victim of a failed walk always finds an entry"
