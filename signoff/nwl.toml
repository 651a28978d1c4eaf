# Caura-NWL: sign-off configuration of the block nwl

include = "signoff/nwl.limits.toml"
design  = "designs/nwl.json"

# Layout hand-over
[files]
synth = "build/synth/nwl.v"
def   = "build/route/13_route.def"
gds   = "build/route/nwl.gds"

# Modes: functional first, then scan shift
[[mode]]
name = "func"
sdc  = ["constraints/nwl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nwl_shift.sdc"]

# Memories with the project's own simulation models
[[macro]]
name  = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Supply mesh up to M9, where the block's supply pins are
[routing]
top_supply_layer = "M9"

# Feed points: the chip's bumps stand on a 50 um grid for each rail, the VSS
# grid offset by 25 um in both axes from the VDD grid, whose first bump lies
# 25 um from the block's lower left corner. Each bump's 16 um pad lands on the
# nearest M9 strap of its rail, fed at the pad's bottom, centre and top;
# points past a strap's end are left out. They follow the outline of the
# routed layout (374.976 x 252.72 um) and move with it.
[power]
sources.VDD = [
    ["M9", 16.960, 17.0], ["M9", 16.960, 25.0], ["M9", 16.960, 33.0],
    ["M9", 16.960, 67.0], ["M9", 16.960, 75.0], ["M9", 16.960, 83.0],
    ["M9", 16.960, 117.0], ["M9", 16.960, 125.0], ["M9", 16.960, 133.0],
    ["M9", 16.960, 167.0], ["M9", 16.960, 175.0], ["M9", 16.960, 183.0],
    ["M9", 16.960, 217.0], ["M9", 16.960, 225.0], ["M9", 16.960, 233.0],
    ["M9", 81.760, 17.0], ["M9", 81.760, 25.0], ["M9", 81.760, 33.0],
    ["M9", 81.760, 67.0], ["M9", 81.760, 75.0], ["M9", 81.760, 83.0],
    ["M9", 81.760, 117.0], ["M9", 81.760, 125.0], ["M9", 81.760, 133.0],
    ["M9", 81.760, 167.0], ["M9", 81.760, 175.0], ["M9", 81.760, 183.0],
    ["M9", 81.760, 217.0], ["M9", 81.760, 225.0], ["M9", 81.760, 233.0],
    ["M9", 124.960, 17.0], ["M9", 124.960, 25.0], ["M9", 124.960, 33.0],
    ["M9", 124.960, 67.0], ["M9", 124.960, 75.0], ["M9", 124.960, 83.0],
    ["M9", 124.960, 117.0], ["M9", 124.960, 125.0], ["M9", 124.960, 133.0],
    ["M9", 124.960, 167.0], ["M9", 124.960, 175.0], ["M9", 124.960, 183.0],
    ["M9", 124.960, 217.0], ["M9", 124.960, 225.0], ["M9", 124.960, 233.0],
    ["M9", 168.160, 17.0], ["M9", 168.160, 25.0], ["M9", 168.160, 33.0],
    ["M9", 168.160, 67.0], ["M9", 168.160, 75.0], ["M9", 168.160, 83.0],
    ["M9", 168.160, 117.0], ["M9", 168.160, 125.0], ["M9", 168.160, 133.0],
    ["M9", 168.160, 167.0], ["M9", 168.160, 175.0], ["M9", 168.160, 183.0],
    ["M9", 168.160, 217.0], ["M9", 168.160, 225.0], ["M9", 168.160, 233.0],
    ["M9", 232.960, 17.0], ["M9", 232.960, 25.0], ["M9", 232.960, 33.0],
    ["M9", 232.960, 67.0], ["M9", 232.960, 75.0], ["M9", 232.960, 83.0],
    ["M9", 232.960, 117.0], ["M9", 232.960, 125.0], ["M9", 232.960, 133.0],
    ["M9", 232.960, 167.0], ["M9", 232.960, 175.0], ["M9", 232.960, 183.0],
    ["M9", 232.960, 217.0], ["M9", 232.960, 225.0], ["M9", 232.960, 233.0],
    ["M9", 276.160, 17.0], ["M9", 276.160, 25.0], ["M9", 276.160, 33.0],
    ["M9", 276.160, 67.0], ["M9", 276.160, 75.0], ["M9", 276.160, 83.0],
    ["M9", 276.160, 117.0], ["M9", 276.160, 125.0], ["M9", 276.160, 133.0],
    ["M9", 276.160, 167.0], ["M9", 276.160, 175.0], ["M9", 276.160, 183.0],
    ["M9", 276.160, 217.0], ["M9", 276.160, 225.0], ["M9", 276.160, 233.0],
    ["M9", 319.360, 17.0], ["M9", 319.360, 25.0], ["M9", 319.360, 33.0],
    ["M9", 319.360, 67.0], ["M9", 319.360, 75.0], ["M9", 319.360, 83.0],
    ["M9", 319.360, 117.0], ["M9", 319.360, 125.0], ["M9", 319.360, 133.0],
    ["M9", 319.360, 167.0], ["M9", 319.360, 175.0], ["M9", 319.360, 183.0],
    ["M9", 319.360, 217.0], ["M9", 319.360, 225.0], ["M9", 319.360, 233.0]]
sources.VSS = [
    ["M9", 49.360, 42.0], ["M9", 49.360, 50.0], ["M9", 49.360, 58.0],
    ["M9", 49.360, 92.0], ["M9", 49.360, 100.0], ["M9", 49.360, 108.0],
    ["M9", 49.360, 142.0], ["M9", 49.360, 150.0], ["M9", 49.360, 158.0],
    ["M9", 49.360, 192.0], ["M9", 49.360, 200.0], ["M9", 49.360, 208.0],
    ["M9", 49.360, 242.0], ["M9", 49.360, 250.0], ["M9", 92.560, 42.0],
    ["M9", 92.560, 50.0], ["M9", 92.560, 58.0], ["M9", 92.560, 92.0],
    ["M9", 92.560, 100.0], ["M9", 92.560, 108.0], ["M9", 92.560, 142.0],
    ["M9", 92.560, 150.0], ["M9", 92.560, 158.0], ["M9", 92.560, 192.0],
    ["M9", 92.560, 200.0], ["M9", 92.560, 208.0], ["M9", 92.560, 242.0],
    ["M9", 92.560, 250.0], ["M9", 157.360, 42.0], ["M9", 157.360, 50.0],
    ["M9", 157.360, 58.0], ["M9", 157.360, 92.0], ["M9", 157.360, 100.0],
    ["M9", 157.360, 108.0], ["M9", 157.360, 142.0], ["M9", 157.360, 150.0],
    ["M9", 157.360, 158.0], ["M9", 157.360, 192.0], ["M9", 157.360, 200.0],
    ["M9", 157.360, 208.0], ["M9", 157.360, 242.0], ["M9", 157.360, 250.0],
    ["M9", 200.560, 42.0], ["M9", 200.560, 50.0], ["M9", 200.560, 58.0],
    ["M9", 200.560, 92.0], ["M9", 200.560, 100.0], ["M9", 200.560, 108.0],
    ["M9", 200.560, 142.0], ["M9", 200.560, 150.0], ["M9", 200.560, 158.0],
    ["M9", 200.560, 192.0], ["M9", 200.560, 200.0], ["M9", 200.560, 208.0],
    ["M9", 200.560, 242.0], ["M9", 200.560, 250.0], ["M9", 243.760, 42.0],
    ["M9", 243.760, 50.0], ["M9", 243.760, 58.0], ["M9", 243.760, 92.0],
    ["M9", 243.760, 100.0], ["M9", 243.760, 108.0], ["M9", 243.760, 142.0],
    ["M9", 243.760, 150.0], ["M9", 243.760, 158.0], ["M9", 243.760, 192.0],
    ["M9", 243.760, 200.0], ["M9", 243.760, 208.0], ["M9", 243.760, 242.0],
    ["M9", 243.760, 250.0], ["M9", 308.560, 42.0], ["M9", 308.560, 50.0],
    ["M9", 308.560, 58.0], ["M9", 308.560, 92.0], ["M9", 308.560, 100.0],
    ["M9", 308.560, 108.0], ["M9", 308.560, 142.0], ["M9", 308.560, 150.0],
    ["M9", 308.560, 158.0], ["M9", 308.560, 192.0], ["M9", 308.560, 200.0],
    ["M9", 308.560, 208.0], ["M9", 308.560, 242.0], ["M9", 308.560, 250.0],
    ["M9", 351.760, 42.0], ["M9", 351.760, 50.0], ["M9", 351.760, 58.0],
    ["M9", 351.760, 92.0], ["M9", 351.760, 100.0], ["M9", 351.760, 108.0],
    ["M9", 351.760, 142.0], ["M9", 351.760, 150.0], ["M9", 351.760, 158.0],
    ["M9", 351.760, 192.0], ["M9", 351.760, 200.0], ["M9", 351.760, 208.0],
    ["M9", 351.760, 242.0], ["M9", 351.760, 250.0]]

# Scan flops, chains and their ports are added by the layout flow
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Crossings between clk and ring_clk, and the asynchronous core reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted and released through the two-flop synchronizer u_clock_reset.u_sync_core"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "with scan_mode high the reset synchronizer is bypassed, so that the tester drives the reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.ring_reset_q"]
reason = "the ring reset, registered on ring_clk, seen by the core through u_clock_reset.u_sync_ring_to_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_sync_core.stage2_q"]
reason = "the synchronized core reset seen by the ring through u_clock_reset.u_sync_core_to_ring"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request_q"]
reason = "four-phase request from the ring to the core, through u_ring.u_sync_request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.acknowledge_q"]
reason = "four-phase acknowledge from the core to the ring, through u_ring.u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.held_q"]
reason = "held configuration word, stable while the request is high; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot_q"]
reason = "status snapshot, stable while the acknowledge is high; the ring takes it on the synchronized acknowledge"

# Stream bits that the interface specification names as ignored
[[allow]]
what   = "unread_input"
names  = ["s_axis_fe_tdata[21]", "s_axis_fe_tdata[22]", "s_axis_fe_tdata[23]", "s_axis_host_tdata[39]", "s_axis_host_tdata[40]", "s_axis_host_tdata[41]", "s_axis_host_tdata[42]", "s_axis_host_tdata[43]", "s_axis_host_tdata[44]", "s_axis_host_tdata[45]", "s_axis_host_tdata[46]", "s_axis_host_tdata[47]", "s_axis_host_tdata[48]", "s_axis_host_tdata[49]", "s_axis_host_tdata[50]", "s_axis_host_tdata[51]", "s_axis_host_tdata[52]", "s_axis_host_tdata[53]", "s_axis_host_tdata[54]", "s_axis_host_tdata[55]", "s_axis_host_tdata[56]", "s_axis_host_tdata[57]", "s_axis_host_tdata[58]", "s_axis_host_tdata[59]", "s_axis_host_tdata[60]", "s_axis_host_tdata[61]", "s_axis_host_tdata[62]", "s_axis_host_tdata[63]"]
reason = "the interface specification gives these stream bits no function: the front-end word's bits 23:21 and the host load word's bits 63:39 are ignored"
