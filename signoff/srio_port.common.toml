# srio_port sign-off settings that every configuration of the block shares: macros, modes, scan,
# port budgets and clock-domain crossings

# macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/srio_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srio_port.shift.sdc"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# functional port budgets also bind in shift
[[timing.port]]
name = ["pcs_*"]
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# scan ports get a fifth of the chain clock's period
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["lrst_n", "frst_n", "rrst_n"]
reason = "each reset pin is asserted asynchronously and released through its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_link_reset_sync.stage2_q", "u_fabric_reset_sync.stage2_q"]
reason = "the lclk and fabric resets are each carried into the other clock by a two-flop synchronizer, so both sides of a crossing FIFO see either reset"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.stage2_q"]
reason = "the rclk reset is carried into lclk by a two-flop synchronizer in the configuration copy and in the status mirror, so lclk sees a ring reset that it shares from its own first reset cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.read_gray_q", "u_ofifo.packet_gray_q", "u_ififo.read_gray_q", "u_ififo.packet_gray_q"]
gated_by = ["u_ofifo.u_write_flush.request_q", "u_ofifo.u_write_flush.release_q", "u_ofifo.u_write_flush.acknowledge_q", "u_ofifo.u_read_flush.request_q", "u_ofifo.u_read_flush.release_q", "u_ofifo.u_read_flush.acknowledge_q", "u_ififo.u_write_flush.request_q", "u_ififo.u_write_flush.release_q", "u_ififo.u_write_flush.acknowledge_q", "u_ififo.u_read_flush.request_q", "u_ififo.u_read_flush.release_q", "u_ififo.u_read_flush.acknowledge_q"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer that the receiving side's flush handshake holds at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx.u_assembler.credit_gray_q"]
gated_by = ["u_ofifo.u_write_flush.request_q", "u_ofifo.u_write_flush.release_q", "u_ofifo.u_write_flush.acknowledge_q"]
reason = "Gray-coded count of the fabric credits granted for each priority, each bit through a two-flop synchronizer that the fabric side's flush handshake holds at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit.commit_gray_q"]
reason = "Gray-coded commit count of the inbound queue, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ofifo.u_read_flush.request_q", "u_ofifo.u_read_flush.acknowledge_q", "u_ofifo.u_write_flush.request_q", "u_ofifo.u_write_flush.acknowledge_q", "u_ififo.u_read_flush.request_q", "u_ififo.u_read_flush.acknowledge_q", "u_ififo.u_write_flush.request_q", "u_ififo.u_write_flush.acknowledge_q"]
reason = "request and acknowledge levels of the crossing FIFOs' flush handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.config_send_q", "u_cfg.config_received_q", "u_cfg.config_valid_q", "u_cfg.command_request_q", "u_cfg.command_taken_q", "u_mirror.send_q", "u_mirror.received_q", "u_mirror.live_q"]
reason = "toggles and levels of the configuration copy, the command handshake and the status mirror"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_rst_sync.stage2_q"]
reason = "rclk logic reset level, seen in lclk so that after a reset of both domains the configuration copy, the command handshake and the status mirror wait until the ring logic has restarted its side"

[[crossing]]
scheme = "qualified"
from = ["u_ofifo.side_q", "u_ififo.side_q"]
reason = "sideband column of the crossing FIFOs (last, byte count, priority), written before the packet pointer moves and read only below the synchronized pointer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.config_transfer_q", "u_cfg.command_transfer_q", "u_cfg.command_ackid_transfer_q"]
reason = "configuration and command words held in rclk until the receiving side has seen their synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_mirror.snapshot_q"]
reason = "status snapshot held in lclk until rclk has seen the synchronized send toggle"
