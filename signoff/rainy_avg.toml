# Sign-off of the block. The workload's power is taken on its steady accumulation,
# between the bench's load window figures.
include = "signoff/rainy_avg_base.toml"
name = "rainy_avg"

[power]
workload = "test=workload"
from_ns = "load_from_ns"
to_ns = "load_to_ns"
