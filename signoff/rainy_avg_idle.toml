# Power of the testbench's idle run on the same layout, mode and corner as the main
# configuration, for the idle-to-workload ratio. Run it with --only power.
include = "signoff/rainy_avg_base.toml"
name = "rainy_avg-idle"

[power]
workload = "test=idle"
from_ns = "idle_from_ns"
to_ns = "idle_to_ns"
