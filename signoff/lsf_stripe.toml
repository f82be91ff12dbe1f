include = "signoff/lsf_stripe.limits.toml"
design = "designs/lsf_stripe.json"

[files]
synth = "build/flow/lsf_stripe/results/1_2_yosys.v"
odb = "build/flow/lsf_stripe/results/6_final.odb"
gds = "build/flow/lsf_stripe/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lsf_stripe_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsf_stripe_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsf_stripe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into twelve chains after synthesis"

# port budgets of the stripe, derived in the specification from the spine's registers across the trunk
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# Release 1.3 lowers power at the same function: sign-off's power over the whole workload run may not
# rise above that of release 1.2 (run signoff_5).
[[goal]]
figure = "power_mw"
max = 71.39
