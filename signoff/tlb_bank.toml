include = "signoff/tlb_bank.limits.toml"
design = "designs/tlb_bank.json"

[files]
synth = "build/flow/tlb_bank/1_synth.v"
def = "build/flow/tlb_bank/9_final.def"
gds = "build/flow/tlb_bank/9_final.gds"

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

# In the functional mode the tester holds the scan ports still; the SDC times them from the
# mean clock arrival with 100 ps outside, so that every chain link is checked.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["iv_cluster[0]", "iv_cluster[1]", "iv_cluster[2]"]
reason = "the bank bits of an invalidated cluster select the bank, which keeps only the set and tag bits"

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
