include = "signoff/lsf_stripe.toml"

# pixel band of the workload run, from the first pixel strobe to the last field word
[power]
from_ns = 9216.0
to_ns = 16926.0
