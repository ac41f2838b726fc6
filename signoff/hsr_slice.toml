include = "signoff/hsr_slice.limits.toml"
design = "designs/hsr_slice.json"

[files]
synth = "build/hsr_slice/synth/netlist.v"
odb = "build/hsr_slice/6_final.odb"
gds = "build/hsr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/hsr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hsr_slice_shift.sdc"]

# BENCH
# designs/hsr_slice.json holds the twelve runs that the bench allows.
# long_count drops more than 65,536 quads in slice 0, and owner_pairs turns
# kills on between two quads of one entry on every pair of adjacent slots.
# carry_snapshot reads each killed counter in the handshake round of its carry
# past 65,536.
[[extra_bench]]
top = "adige_hsr_tb"
files = ["rtl/hsr_coarse_tile_valid.sv", "rtl/hsr_coarse.sv", "rtl/hsr_reset_sync.sv", "rtl/hsr_stamp_port.sv",
         "rtl/hsr_top_tile_port.sv", "rtl/hsr_dispatcher.sv", "rtl/hsr_credit_unit.sv", "rtl/hsr_ring_master.sv",
         "rtl/adige_hsr.sv", "tb/hsr_tb_pkg.sv", "tb/adige_hsr_tb.sv"]
plusargs = ["+test=long_count", "+test=owner_pairs", "+test=carry_snapshot", "+test=stencil_release", "+test=epoch_wrap",
            "+test=power_up +seed=56 +verilator+rand+reset+2 +verilator+seed+56"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sim_models/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Derived from the floorplan in the constraints notes, Partition port budgets.
[[timing.port]]
name = ["core_rst", "adv_next"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["quad_in*", "through_in*"]
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = ["quad_out*", "through_out*"]
modes = ["func"]
output_pct = [-3, 70]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, and until then the RTL holds scan_out at 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg"]
reason = "request toggle of the snapshot handshake, ring_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge_reg"]
reason = "acknowledge toggle of the snapshot handshake, clk to ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot*"]
reason = "counter snapshot, held in clk from the acknowledge toggle until the next request and loaded in ring_clk only once the synchronized acknowledge has arrived"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.enable_ring_reg"]
reason = "window kill enable, written on ring_clk and read on clk"
