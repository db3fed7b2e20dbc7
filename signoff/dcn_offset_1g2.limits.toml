kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.2 GHz grade
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# memory power for IR drop
[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram7_64x28 = 1.0

# outline: the slot of the 1.1 GHz part, unchanged (77.976 x 77.76 um = 6,063 um2)
[[goal]]
figure = "die_area_um2"
min = 6030
max = 6100
