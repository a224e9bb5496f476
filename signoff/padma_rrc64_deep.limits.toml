# Padma-RRC release 4.0 sign-off limits: the 64-link chip with release 3.0's
# function and register clock gates, with an object FIFO of 512 words and a
# packet FIFO of 1024 words. Every limit of the 64-link derivative holds
# unchanged. Power is judged over the workload's sustained window, and the
# static IR drop with it.
include = "signoff/padma_rrc64.limits.toml"

[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Release 3.0's power class. Its standard cells drew 19.89 mW over the same
# window at the typical corner (clock network 7.37, flip-flops 10.61,
# combinational 1.90).
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 22.0

# 14.12 mW in release 3.0. The deeper macros' access energy adds at most
# 2.07 mW at the full object rate (40.08 M words/s) and request rate
# (80.16 M words/s).
[[goal]]
figure = "macro_power_mw"
max = 16.2

# 27.50 mW in release 3.0
[[goal]]
figure = "pad_power_mw"
max = 27.6

# Whole chip, the sum of the three; 61.52 mW in release 3.0
[[goal]]
figure = "power_mw"
max = 65.8
