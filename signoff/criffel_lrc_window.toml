# a window of the run, between two times that the run prints as figures
include = "signoff/criffel_lrc.toml"

[power]
from_ns = "$power_from"
to_ns = "$power_to"

[vars]
power_from = "paced_from_ns"
power_to = "paced_to_ns"
