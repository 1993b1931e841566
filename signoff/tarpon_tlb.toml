include = ["signoff/tarpon_tlb.limits.toml", "signoff/tarpon_tlb.power.toml"]
design = "design.json"
# The top is large: every tool of a run gets three times its usual time.
patience = 3

[files]
synth = "build/flow/tarpon_tlb/1_synth.v"
def = "build/flow/tarpon_tlb/9_final.def"
gds = "build/flow/tarpon_tlb/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tarpon_tlb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tarpon_tlb_shift.sdc"]

# The clock and reset pins have the ports' driver and no budget: the resets are asynchronous
# and bounded by set_max_delay.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5
[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "presetn"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# In the functional mode the tester holds the scan ports still; the SDC times them from the
# mean clock arrival with 100 ps outside, so that every chain link is checked.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "tlb_bank"
lef = "build/flow/tlb_bank/tlb_bank.lef"
gds = "build/flow/tlb_bank/9_final.gds"
lib = { slow = "build/flow/tlb_bank/tlb_bank_SS.lib", typical = "build/flow/tlb_bank/tlb_bank_TT.lib", fast = "build/flow/tlb_bank/tlb_bank_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, asserted without regard to either clock and synchronized in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_port.request", "u_control.u_registers.acknowledge", "u_control.u_core_reset.q", "u_control.u_apb_reset.q"]
reason = "four-phase handshake levels and each domain's synchronized reset into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_port.command_address", "u_control.u_apb_port.command_data", "u_control.u_apb_port.command_write",
        "u_control.u_registers.response_data", "u_control.u_registers.response_error"]
reason = "held until the other side has seen the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0, "tlb_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize"]
reason = "every walk read is an INCR burst of 32-byte beats, so the interface ties both fields"
