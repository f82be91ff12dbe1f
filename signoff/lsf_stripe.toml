include = "signoff/lsf_stripe.limits.toml"
design = "designs/lsf_stripe.json"

[files]
synth = "build/flow/lsf_stripe/results/asap7/lsf_stripe/base/1_2_yosys.v"
odb = "build/flow/lsf_stripe/results/asap7/lsf_stripe/base/6_final.odb"
gds = "build/flow/lsf_stripe/results/asap7/lsf_stripe/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
