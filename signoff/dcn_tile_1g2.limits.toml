kind = "block"
kit = "asap7"
cells = 44000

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
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0

# outline: the slot of the 1.1 GHz part, unchanged (179.82 x 77.76 um = 13,983 um2)
[[goal]]
figure = "die_area_um2"
min = 13900
max = 14050
