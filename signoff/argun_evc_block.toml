# SCAN PORT BUDGETS
# The chain ends are timed in func too, since the scan flops check their scan data pin whatever scan_en
# holds. They keep a quarter of their chain's clock period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# SHIFT PORT BUDGETS
# The specification's port budgets bind in func. In shift every port keeps a quarter of the 40 ns period
# outside the block, because a 40 ns ring budget cannot hold in a 40 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The flow platform's copy of this Liberty gives A_DOUT a maximum capacitance of "6.4e-14" in pF, so the
# kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement, so the scan ports are tied or unread in the RTL"

# CROSSINGS, TEST MODE
# In test mode every reset synchronizer is bypassed and the flops are cleared by rst_n directly.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n passes the reset synchronizers and clears every flop directly; it is held inactive while the chains shift"

# CROSSINGS, STATIC INPUTS
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test_mode and scan_en are set by the tester before a test and held through it, and are tied low in operation"

# CROSSINGS, RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts every domain's reset synchronizers asynchronously and is released by each on its own clock"

[[crossing]]
scheme = "reset"
from = ["u_ring.control[1]", "u_ring.control[2]", "u_ring.control[3]"]
reason = "the ring's core, readout and serializer soft reset bits assert those domains' reset synchronizers, the core's on the ungated clock and the readout's in the hit port flag, which release on their own clocks"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_soft_core_reset.stage2", "u_clock_reset.u_request_sync.q", "u_clock_reset.sequence_busy", "u_clock_reset.u_core_reset.stage2"]
reason = "the core soft reset's synchronizer, its sequence and the core's own reset assert the hit port flag's reset synchronizer, which releases on clk_ro, so the hit ports close while the core is in reset"

# CROSSINGS, RING INTO THE CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control[0]", "u_ring.busy"]
reason = "core clock enable and pending access, each a level through a two-stage synchronizer on the ungated core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_req"]
reason = "four-phase handshake request, a level through a two-stage synchronizer in the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_write", "u_ring.core_cal", "u_ring.core_addr", "u_ring.core_wdata"]
reason = "access payload held by the ring while its request is high, taken by the core once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.core_ack"]
reason = "four-phase handshake acknowledge, a level through a two-stage synchronizer in the ring"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.access_data"]
reason = "read data held by the core while its acknowledge is high, taken by the ring once the synchronized acknowledge is seen"

# CROSSINGS, ASYNCHRONOUS FIFOS
[[crossing]]
scheme = "synchroniser"
from = ["g_hit*.u_hit_fifo.u_fifo.write_gray", "g_hit*.u_hit_fifo.u_fifo.read_gray", "u_event_fifo.u_fifo.write_gray", "u_event_fifo.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_hit*.u_hit_fifo.u_fifo.discard_pending", "u_event_fifo.u_fifo.discard_pending"]
reason = "read-side discard request after a read-side reset, a level through a two-stage synchronizer on the write side"

[[crossing]]
scheme = "qualified"
from = ["g_hit*.u_hit_fifo.u_fifo.storage", "u_event_fifo.u_fifo.storage"]
reason = "FIFO words stored on the write side and read only once the synchronized Gray write pointer shows them"
