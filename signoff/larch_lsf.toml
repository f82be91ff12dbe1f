include = "signoff/larch_lsf.limits.toml"
design = "designs/larch_lsf.json"

[files]
synth = "build/flow/larch_lsf/results/asap7/larch_lsf/base/1_2_yosys.v"
odb = "build/flow/larch_lsf/results/asap7/larch_lsf/base/6_final.odb"
gds = "build/flow/larch_lsf/results/asap7/larch_lsf/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "lsf_stripe"
lef = "build/flow/lsf_stripe/results/asap7/lsf_stripe/base/lsf_stripe.lef"
gds = "build/flow/lsf_stripe/results/asap7/lsf_stripe/base/6_final.gds"
lib = { slow = "build/flow/lsf_stripe/views/lsf_stripe_slow.lib", fast = "build/flow/lsf_stripe/views/lsf_stripe_fast.lib", typical = "build/flow/lsf_stripe/views/lsf_stripe_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/larch_lsf_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/larch_lsf_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/larch_lsf_shift.sdc"]

[[inserted]]
hold = { tst_scan_en = 0 }
ports = ["tst_si*", "tst_so*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four spine chains after synthesis"
