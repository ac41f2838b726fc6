include = "signoff/adige_hsr.limits.toml"
design = "design.json"
# The top's flat DRC and LVS read every partition's layout, so each tool
# gets three times its stock time-out.
patience = 3

[files]
synth = "build/adige_hsr/synth/netlist.v"
odb = "build/adige_hsr/6_final.odb"
gds = "build/adige_hsr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/adige_hsr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/adige_hsr_shift.sdc"]

# BENCH
# design.json holds the twelve runs that the bench allows, so
# guard_boundary (the guard load of DR-16), stencil_release, epoch_wrap and
# power_up run here as extra benches. power_up starts from a random power-up
# state, and seed 56 gives one in which the node's snapshot holds the
# counters' power-up values before the ring reset.
[[extra_bench]]
top = "adige_hsr_tb"
files = ["tb/hsr_tb_pkg.sv", "tb/adige_hsr_tb.sv"]
plusargs = ["+test=guard_boundary", "+test=stencil_release", "+test=epoch_wrap",
            "+test=power_up +seed=56 +verilator+rand+reset+2 +verilator+seed+56"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sim_models/fakeregfile_128x64.sv"]

[[macro]]
name = "hsr_coarse"
lef = "build/hsr_coarse/views/hsr_coarse.lef"
gds = "build/hsr_coarse/6_final.gds"
lib = { slow = "build/hsr_coarse/views/hsr_coarse_ss.lib", typical = "build/hsr_coarse/views/hsr_coarse_tt.lib", fast = "build/hsr_coarse/views/hsr_coarse_ff.lib" }

[[macro]]
name = "hsr_slice"
lef = "build/hsr_slice/views/hsr_slice.lef"
gds = "build/hsr_slice/6_final.gds"
lib = { slow = "build/hsr_slice/views/hsr_slice_ss.lib", typical = "build/hsr_slice/views/hsr_slice_tt.lib", fast = "build/hsr_slice/views/hsr_slice_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, and until then the RTL holds scan_out at 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "core reset pin, asynchronous, into the two-flop synchronizer of hsr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
reason = "ring reset pin, asynchronous, into the two-flop synchronizer of hsr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.request_reg"]
reason = "request toggle of the snapshot handshake of ring node 0, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_node.acknowledge_reg"]
reason = "acknowledge toggle of the snapshot handshake of ring node 0, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_node.snapshot*"]
reason = "counter snapshot of ring node 0, held in clk from the acknowledge toggle until the next request and loaded in ring_clk only once the synchronized acknowledge has arrived"
