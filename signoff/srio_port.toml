# srio_port sign-off configuration

include = ["signoff/srio_port.limits.toml", "signoff/srio_port.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/srio_port.synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Clock activity and the replay buffer's write rule (design review R8-16, R8-2): checkers bound to
# every clock gate, memory macro and the replay buffer, which the design's own bench may not do,
# since it never reaches inside the design. Sign-off counts this bench for coverage and mutants
# outside a release run.
[[extra_bench]]
top = "srio_tb"
files = ["tb/srio_tb_pkg.sv", "tb/srio_scoreboard_pkg.sv", "tb/srio_tb.sv", "tb/srio_tb_binds.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=random +seed=1 +clock_watch", "+test=errors +clock_watch"]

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

# release 1.5's goal: a partner reset with HOLD_INIT set loses no packet and delivers none twice
# (design review R7-7)
[[goal]]
figure = "bench_partner_reset_lost"
max = 0

[[goal]]
figure = "bench_partner_reset_delivered_twice"
max = 0

# power goal since release 1.5: release 1.4's 60.5 mW on the workload (run r010) plus 2.5%
[[goal]]
figure = "power_mw"
max = 62.0
