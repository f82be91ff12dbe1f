include = ["signoff/larch_lsf.limits.toml", "signoff/larch_lsf.bumps.toml"]
design = "designs/larch_lsf.json"

# The stripe's hand-off views and the top's results. An earlier set of views can stand in with
# -D stripe_views=FOLDER, and a saved run of the top with -D top_results=FOLDER.
[vars]
stripe_views = "build/flow/lsf_stripe/views"
top_results = "build/flow/larch_lsf/results"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_array.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "lsf_stripe"
lef = "$stripe_views/lsf_stripe.lef"
gds = "$stripe_views/lsf_stripe.gds"
lib = { slow = "$stripe_views/lsf_stripe_slow.lib", typical = "$stripe_views/lsf_stripe_typical.lib", fast = "$stripe_views/lsf_stripe_fast.lib" }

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

# the spine's reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_reset_sync.first_stage"]
reason = "rst_n is asynchronous at the top and reaches only the spine's two-stage reset synchronizer"

# Every port keeps a budget in every mode, so that no endpoint is unconstrained.
# The scan data ports are held still by the tester in func and bist, and are
# timed there against core_clk with a nominal external delay of 100 ps. The
# functional ports keep theirs against scan_clk in shift. The locked entries
# above give the budgets of the requirements in the modes that they name.
[[timing.port]]
name = "tst_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "lk_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

# drivers and loads of the SoC around the block, on every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

# Release 1.3 lowers power at the same function: sign-off's power over the whole workload run may not
# rise above that of release 1.2 (run signoff_5).
[[goal]]
figure = "power_mw"
max = 289.67

# The design's bench allows twelve runs, so the case of a BIST start behind a stall that holds words
# inside the stripes runs as a bench of its own, with the same files.
[[extra_bench]]
top = "larch_lsf_tb"
files = ["tb/lsf_tb_pkg.sv", "tb/models/fakeram_array.sv", "tb/models/fakeram_256x128.sv",
         "tb/models/fakeram_256x64.sv", "tb/larch_lsf_tb.sv"]
plusargs = ["+test=bist_stall +seed=1"]
