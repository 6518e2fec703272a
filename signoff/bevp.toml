include = "signoff/bevp.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/10_final.odb"
gds = "build/flow/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bevp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bevp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the flow after synthesis; functional mode holds scan_en low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through the two-stage reset synchronizers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 1 passes from the cfg_clk flops to the clk flops"

[power]
workload = "test=workload"
from_ns = "warm_window_start_ns"
to_ns = "warm_window_end_ns"
