# Clock-domain crossings and asynchronous inputs of notchback_ddt

# Scan modes: the tester drives core_clk and fabric_clk from one source, in phase, and the
# shift and capture constraints time every path between them as synchronous

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["*"]
reason = "in shift and capture both clocks come from the tester's one 25 MHz source in phase, and the scan-mode constraints time every path between them as one clock"

# Resets

[[crossing]]
scheme = "other"
from = ["u_tap.reset_hold"]
to = ["u_config_ahb.*"]
reason = "the SCAN_CFG reset hold resets the AHB-Lite slave directly, as fabric_rst_n does; its release is not synchronous to fabric_clk, and the host releases it only with no bus transfer to the block"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_tap.reset_hold"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset and the TAP's reset hold enter the core through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "u_tap.reset_hold"]
to = ["u_config_core.u_fabric_reset_sync.stage1"]
reason = "the core sees the fabric reset through a two-flop synchronizer of its own, to end a copy that the fabric can no longer answer"

[[crossing]]
scheme = "other"
modes = ["tap"]
from = ["core_rst_n", "u_tap.reset_hold", "u_tap.test_mode"]
reason = "in the TAP mode test mode is free, and with it set the reset synchronizers are bypassed so that scan controls the reset; SCAN_CFG is written only while both domains are held in reset"

# Handshakes and status levels

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ahb.fack", "u_config_ahb.mreq", "u_config_core.creq", "u_config_core.mack", "u_mbist.busy", "u_mbist.done", "u_tap.mbist_toggle"]
reason = "copy and mailbox handshakes, MBIST status and the start toggle, each a level into a two-flop synchronizer"

# Held data, qualified by the handshakes

[[crossing]]
scheme = "qualified"
from = ["u_config_ahb.snapshot", "u_config_ahb.mbox_addr"]
reason = "the register snapshot and the mailbox address are held while the copy and mailbox requests are up, and the core loads them only after it has synchronized the request"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.core_status", "u_config_core.mbox_data"]
reason = "the core status and the mailbox word are held from the core's request or answer until the fabric has synchronized it"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_mask"]
reason = "the round mask is written before the start toggle flips and is read by the core only after the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.cycles", "u_mbist.fail"]
reason = "the cycle count and fail bits are held once the run is done, and the TAP captures them for MBIST_STATUS only after done has passed its synchronizer"
