include = "signoff/tlb_bank.limits.toml"
design = "designs/tlb_bank.json"

[files]
synth = "build/flow/tlb_bank/1_synth.v"
def = "build/flow/tlb_bank/6_final.def"
gds = "build/flow/tlb_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_bank_shift.sdc"]

# The clock pin has the ports' driver and no budget.
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Port budgets, from the top's spine (the flow notes derive them).
[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "wk_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "iv_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement"
