include = ["signoff/lifou_sg.limits.toml", "signoff/lifou_sg.power.toml"]
design = "design.json"

# The ECO's build folder; a trial elsewhere passes -D eco=FOLDER.
[vars]
eco = "build/eco"

# The final netlist is proved against A0's routed netlist, which the ECO may only resize and buffer.
[files]
synth = "build/flow/results/asap7/lifou_sg/base/6_final.v"
odb = "$eco/results/asap7/lifou_sg/b0/6_final.odb"
gds = "$eco/results/asap7/lifou_sg/b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lifou_sg_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lifou_sg_b0_shift.sdc"]

# B0 is a timing ECO on A0's routed database: function, pins, outline, every start cell's place,
# the clock tree's topology and the power grid above the signal layers stay as they were. V7 and V8
# join only M7 to M8 and M8 to M9, which signals routed on M1 to M7 never reach.
[frozen]
start = "build/flow/results/asap7/lifou_sg/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
# written by scripts/frozen_except.py from the ECO's change list
except = ["clkbuf_5_10_0_core_clk_regs", "clkbuf_leaf_30_core_clk_regs"]
reason = "The ECO's change list names these clock tree buffers as resized in place, to another drive or threshold voltage, for clock slew, insertion delay, skew and port registers. Each keeps its place, and the clock nets stay out of the ECO's repairs, so each also keeps its driver and loads."

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Clock-domain crossings of the register window (Lifou-SG architecture plan, "Ring node and event
# queue"): a four-phase request and acknowledge pair, each bit through a two-flop synchronizer,
# with the data held steady while the request is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.window_request", "u_window.window_acknowledge"]
reason = "request and acknowledge of the window's four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.window_write", "u_ring_node.window_write_data", "u_ring_node.window_address"]
to = ["u_window.access_write", "u_window.access_data", "u_window.access_address"]
reason = "window command held steady by the ring node while the request is up; the core captures it only when the synchronized request is seen in the idle state"

[[crossing]]
scheme = "qualified"
from = ["u_window.window_read_data", "u_window.window_not_ready", "u_window.window_error"]
to = ["u_ring_node.win_read_data", "u_ring_node.answer_not_ready", "u_ring_node.answer_error"]
reason = "window answer held steady by the core while the acknowledge is up; the ring node captures it only when the synchronized acknowledge is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped and chains stitched by the flow after synthesis; A0's routed netlist, against which B0 is proved, already has them"

[[coverage.exclude]]
module = "lsg_engine"
text = ["default: begin"]
reason = "the state register is only ever loaded with the eighteen named states, and each has its own case item"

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
