include = ["signoff/adige_hsr_eco.limits.toml", "signoff/adige_hsr.limits.toml"]
design = "design.json"
# The top's flat DRC and LVS read every partition's layout, so each tool
# gets three times its stock time-out.
patience = 3

[files]
synth = "build/adige_hsr/synth/netlist.v"
odb = "build/adige_hsr_eco/6_final.odb"
gds = "build/adige_hsr_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/adige_hsr_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/adige_hsr_eco_shift.sdc"]

# FROZEN
# The revision starts from the base's routed top. Partitions, their SRAMs,
# the clock tree, the outline and every pin but the tile-update bus stay.
[frozen]
start = "build/adige_hsr/6_final.odb"
keep = ["clock_tree", "logic", "placement", "pins", "pin_order", "outline"]
except = ["tile_upd_valid", "tile_upd_data*"]
reason = "the ECO revision moves the tile-update bus, in its order, from the north end of the east edge to the east half of the north edge"

# BENCH
# design.json holds the twelve runs that the bench allows.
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
