include = "signoff/bevp.limits.toml"
design = "design.json"
related_clocks = [["clk", "cfg_clk"]]

# The logic checks can be run on an earlier stage with -D database=..., and
# a whole run on another build with -D stream=... and -D netlist=... as well
[vars]
database = "build/flow/10_final.odb"
stream = "build/flow/10_final.gds"
netlist = "build/flow/1_synth.v"

[files]
synth = "$netlist"
odb = "$database"
gds = "$stream"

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

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_araddr[9]",
         "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every read burst is 32 beats of 32 bytes, INCR, from a 1 KiB aligned address, and the register file answers only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "a read response is an error when bit 1 of RRESP is set, whatever bit 0 says, and the registers are 32-bit words, so the two low address bits select nothing"

# Release 1.1 targets on sign-off's own figures
[[goal]]
figure = "power_mw"
max = 100.0

[[goal]]
figure = "cell_area_um2"
max = 14800

[power]
workload = "test=workload"
from_ns = "warm_window_start_ns"
to_ns = "warm_window_end_ns"

# The range-bit bench (scripts/wrap_bench.sh) against a range check that
# misses bit 15 of either coordinate, which no run of the bench reaches
[[fault]]
name = "range_bit_x"
patch = "tests/cases/range_bit_x.patch"
command = "scripts/wrap_bench.sh"
says = "beats differ"

[[fault]]
name = "range_bit_y"
patch = "tests/cases/range_bit_y.patch"
command = "scripts/wrap_bench.sh"
says = "beats differ"
