include = "signoff/lde.limits.toml"
# a flat block of 120,000 cells: each tool gets three times its usual time
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/lde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a reset synchronizer in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.request"]
reason = "update request toggle from the ring, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_update.acknowledge", "u_update.loaded"]
reason = "update acknowledge level and first-load flag from the core, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_idle.idle"]
reason = "idle flag register of the core, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input.frame_count_gray", "u_input.overrun_count_gray", "u_input.geometry_error_gray"]
reason = "frame, overrun and geometry-error counts in Gray code, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.*"]
reason = "the register file stays still from the update write until the acknowledge returns, and the shadows load it through the shadow clock gate, whose enable follows the synchronized request"

[[coverage.exclude]]
module = "lde_map_engine"
text = ["default: begin"]
reason = "the pass sequencer has six states in three bits and every assignment names one of them, so no input reaches the codes that the default item catches"
