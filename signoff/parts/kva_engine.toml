# Engine top level: settings shared by revisions A0 and A1

# Hardened partitions, each view written in a session of one corner
[[macro]]
name = "kva_slice"
lef = "$slice_views/kva_slice.lef"
gds = "$slice_views/6_final.gds"
lib = { slow = "$slice_views/kva_slice_slow.lib", typical = "$slice_views/kva_slice_typical.lib", fast = "$slice_views/kva_slice_fast.lib" }

[[macro]]
name = "kva_merge"
lef = "$merge_views/kva_merge.lef"
gds = "$merge_views/6_final.gds"
lib = { slow = "$merge_views/kva_merge_slow.lib", typical = "$merge_views/kva_merge_typical.lib", fast = "$merge_views/kva_merge_fast.lib" }

# Macros inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

# Ring to core register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle"]
reason = "request toggle into the core domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_index", "u_ring.req_data"]
reason = "request fields held from the toggle until the acknowledge, sampled once the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle"]
reason = "acknowledge toggle back into the ring domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_ok", "u_regs.resp_data"]
reason = "response held from the acknowledge until the next request, sampled once the synchronized acknowledge changes"

# Scan inputs into the partitions in func mode. The func constraints take
# setup off the scan ports (flow/sdc/kva_engine.sdc, proved by the
# equivalence check with scan_en at 0), so sign-off counts scan_in as an
# asynchronous input there; its paths into the partitions' scan_in pins end
# on scan multiplexers inside the partitions, which scan_en at 0 deselects
# (the partitions' own sign-off holds scan_en at 0 in func the same way).
# In shift mode these paths are timed at the shift period.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_merge.scan_in", "u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in is read only in shift; in func scan_en at 0 deselects it at every scan multiplexer inside the partitions, and the func constraints take its setup off"

# Asynchronous resets, the only inputs that the specification calls asynchronous
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asserted asynchronously and released through the ring reset synchronizer"

# Coverage exclusions
[[coverage.exclude]]
module = "kva_regfile"
text = ["default: read_value = '0;"]
reason = "the ring launches a request only for indices 0 to 9 and loads req_index only at a launch, so no input selects the default arm"
