# directory partition
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# outline of the directory whose transactions keep no update context: 5,613 um2 of
# cells, taps and macros at the start of placement, at 53% starting utilization
# (52.5 to 53.5%), plus the core margin
[[goal]]
figure = "die_area_um2"
min = 10990
max = 11200
