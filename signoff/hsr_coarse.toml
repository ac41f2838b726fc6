include = "signoff/hsr_coarse.limits.toml"
design = "designs/hsr_coarse.json"

[files]
synth = "build/hsr_coarse/synth/netlist.v"
odb = "build/hsr_coarse/6_final.odb"
gds = "build/hsr_coarse/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/hsr_coarse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hsr_coarse_shift.sdc"]

# BENCH
# designs/hsr_coarse.json holds the twelve runs that the bench allows, and
# only they count at a release. Among them, tile_sweep writes and tests
# every tile and both half-words of each bank word, and long_count carries
# the conflict counter past bit 17. The extra runs: backpressure and
# same_position, which caught none of this level's drawn mutants in run S6;
# carry_snapshot reads the miss counter in the handshake round of its carry
# past 65,536, and miss_count carries it into bit 20 at four misses a cycle
# (about 30 s on the RTL, over the bench's 40 s with the others).
[[extra_bench]]
top = "adige_hsr_tb"
files = ["rtl/hsr_slice_scoreboard.sv", "rtl/hsr_slice_window.sv", "rtl/hsr_slice.sv", "rtl/hsr_reset_sync.sv",
         "rtl/hsr_stamp_port.sv", "rtl/hsr_top_tile_port.sv", "rtl/hsr_dispatcher.sv", "rtl/hsr_credit_unit.sv",
         "rtl/hsr_ring_master.sv", "rtl/adige_hsr.sv", "tb/hsr_tb_pkg.sv", "tb/adige_hsr_tb.sv"]
plusargs = ["+test=backpressure +seed=11", "+test=same_position +seed=7", "+test=carry_snapshot", "+test=miss_count", "+test=stencil_release", "+test=epoch_wrap",
            "+test=power_up +seed=56 +verilator+rand+reset+2 +verilator+seed+56"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/sim_models/fakeregfile_128x64.sv"]

# PORT BUDGETS
# Derived from the floorplan in the constraints notes, Partition port budgets.
[[timing.port]]
name = ["core_rst", "adv_next", "tile_upd_in*"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["stamp_in*"]
modes = ["func"]
input_pct = [0, 35]

[[timing.port]]
name = ["quad_out*"]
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
reason = "coarse cull enable, written on ring_clk and read on clk"
