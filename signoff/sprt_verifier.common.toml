# ------------------------------------------------------------------
# sprt_verifier.common.toml
# Macros, scan and crossings of every configuration
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into eight chains after the floorplan"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# Test mode bypasses both reset synchronizers; the resets are held inactive while shifting
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "test mode bypasses the reset synchronizers and the resets are static during scan"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "ring_rst_n"]
reason = "asynchronous assertion, release through a two-stage synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_config_transfer.request", "u_ring.u_config_transfer.acknowledge", "u_ring.u_config_transfer.compute_wants_config", "u_ring.u_status_snapshot.request", "u_ring.u_status_snapshot.acknowledge", "u_ring.u_memory_access.request", "u_ring.u_memory_access.acknowledge"]
reason = "four-phase request and acknowledge of the configuration, status and memory crossings"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_config_transfer.held_data", "u_ring.u_status_snapshot.held_data", "u_ring.u_memory_access.access_data", "u_ring.u_memory_access.result_data"]
reason = "held stable while the request is up and taken on the synchronized request or acknowledge"
