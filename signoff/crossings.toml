# Clock-domain crossings and asynchronous inputs of notchback_ddt

# Scan modes: the tester drives core_clk and fabric_clk from one source, in phase, and the
# shift and capture constraints time every path between them as one clock. TCK stays
# unrelated, and test mode bypasses the reset synchronizers, so the TAP's reset hold and the
# two reset pins reach every core and fabric flop directly.

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["u_tap.reset_hold"]
reason = "in shift and capture the SCAN_CFG reset hold drives the asynchronous reset of every core and fabric flop past the bypassed synchronizers. SCAN_CFG changes only while both clocks are stopped or both domains are held in reset, so no core or fabric edge meets its change"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "in shift and capture the reset pins are tester pins that reach every core and fabric flop past the bypassed synchronizers. The tester drives them from the clocks' one source, and the scan-mode constraints time them against core_clk with the 16 ns budget of every tester pin, which holds for fabric_clk too because both clocks are in phase"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["u_config_ahb.*", "u_config_core.*", "ahb_h*"]
to = ["u_config_ahb.*", "u_config_core.*", "ahb_h*"]
reason = "in shift and capture core_clk and fabric_clk come from the tester's one 25 MHz source in phase, and the scan-mode constraints time every path between the two domains, and between the bus pins and the slave, as one clock"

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
reason = "the cycle count and fail bits are loaded at the end of a run, before done rises, and have no reset, so they hold still for as long as the TAP can see done through its synchronizer, which gates their capture for MBIST_STATUS"
