# srio_port release 1.3 sign-off configuration: metal-only ECO errata on the release 1.2 layout

include = ["signoff/srio_port.limits.toml", "signoff/srio_port.common.toml"]
design = "build/eco_errata/design.json"
patience = 3

# the patched RTL's synthesis, and the layout of the ECO
[files]
synth = "build/eco_errata/synth/srio_port.synth.v"
def = "build/eco_errata/layout/final.def"
gds = "build/eco_errata/layout/final.gds"

# Release 1.2's routed layout is the start, as a DEF. The change is built from its spare cells, so
# every base layer stays: no cell is added, removed, moved or resized, fill and clock tree included.
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only revision of release 1.2: spares are reconnected and nets rerouted, the masks of the base layers are reused"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# release 1.1's one-priority rates, kept since
[[goal]]
figure = "bench_tx_short8_one_priority_per_kcycle"
min = 237

[[goal]]
figure = "bench_tx_short64_one_priority_per_kcycle"
min = 105

# a link drop with acknowledgements in flight delivers each packet once (design review R7-1)
[[goal]]
figure = "bench_link_drop_delivered_twice"
max = 0

[[goal]]
figure = "bench_link_drop_lost"
max = 0
