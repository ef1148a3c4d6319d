# srio_port sign-off configuration

include = ["signoff/srio_port.limits.toml", "signoff/srio_port.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/srio_port.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# release 1.1's goals, kept since: short packets of one priority at 95% of the four-priority rates
# of release 1.0, from the FIGURE lines of the bench's workload run
[[goal]]
figure = "bench_tx_short8_one_priority_per_kcycle"
min = 237

[[goal]]
figure = "bench_tx_short64_one_priority_per_kcycle"
min = 105

# release 1.3's goal, kept since: a link drop with acknowledgements in flight delivers each packet
# once (design review R7-1)
[[goal]]
figure = "bench_link_drop_delivered_twice"
max = 0

[[goal]]
figure = "bench_link_drop_lost"
max = 0

# release 1.4's power goal: 10% below release 1.3's 84.6 mW on the workload (run r009), which is
# about 15% of the part above the memories' fixed figure
[[goal]]
figure = "power_mw"
max = 76.1
