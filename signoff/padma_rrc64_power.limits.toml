# Padma-RRC release 3.0 sign-off limits: the 64-link chip with release 2.1's
# function, laid out again for lower power. Every limit of the 64-link
# derivative holds unchanged. Power is judged over the workload's sustained
# window, where the chip is busiest, and the static IR drop with it.
include = "signoff/padma_rrc64.limits.toml"

[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Release 2.1 over the same window at the typical corner: standard cells
# 58.39 mW (clock network 15.15, flip-flops 41.42, combinational 1.82).
# The standard cells are to come down by 40%.
[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 35.0

# SRAM and pad power may not rise: 14.12 and 27.46 mW in release 2.1
[[goal]]
figure = "macro_power_mw"
max = 14.2

[[goal]]
figure = "pad_power_mw"
max = 27.6

# Whole chip, 99.96 mW in release 2.1
[[goal]]
figure = "power_mw"
max = 76.8
