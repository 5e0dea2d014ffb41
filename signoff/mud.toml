include = "signoff/mud.limits.toml"
design = "design.json"

[files]
synth = "build/mud/1_synth.v"
odb = "build/mud/6_final.odb"
gds = "build/mud/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mud_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# scan ports have no budget in the specification: they are timed as the
# tester's pins, against clk in function and against the tester clock in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.request*"]
reason = "request level of the APB handshake, taken by the register file's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["registers.acknowledge*", "reset$*"]
reason = "acknowledge level of the APB handshake and the stretched core reset, taken by the bridge's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["bridge.address*", "bridge.write*", "bridge.wdata*"]
reason = "held by the bridge while its request is up and used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.rdata*", "registers.error*"]
reason = "held by the register file while its acknowledge is up and taken only after the synchronized acknowledge"

# the one latch of the design, added by the flow's scan stitch
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where scan chain 7 passes from the clk flops to the pclk flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the eight chains and the lockup latch are added by the flow after synthesis"
