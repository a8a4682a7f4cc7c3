include = ["signoff/neva_mac.limits.toml", "signoff/neva_mac.sources.toml"]
design = "design.json"
patience = 3

[vars]
tile_views = "build/tile/views"
# The final database and GDS are the ECO variant's, which make signoff builds last;
# -D top_final=build/top/results/asap7/neva_mac/base judges the routed base variant.
top_final = "build/top/results/asap7/neva_mac/eco"

[files]
synth = "build/top/results/asap7/neva_mac/base/1_2_yosys.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/neva_mac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/neva_mac_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# The kit's model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "mac_tile"
lef = "$tile_views/mac_tile.lef"
gds = "build/tile/results/asap7/mac_tile/base/6_final.gds"
lib = { slow = "$tile_views/mac_tile_ss.lib", typical = "$tile_views/mac_tile_tt.lib", fast = "$tile_views/mac_tile_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset, synchronized on both edges by two flops"

[[inserted]]
hold = { scan_en = 0, scan_in = 0, "scan_lockup_*/D" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after synthesis and the chains are stitched after placement; each tile's scan_in, wired to a scan_in port in the RTL, is fed at layout by a lockup latch at the end of a top segment, and is read only in shift mode, so both netlists are compared with the scan_in ports and the latches' inputs held at 0"

# Scan ports are static in functional mode; the SDC still gives them a token
# budget so that no input is left unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Each top scan chain enters its tile chain through a latch that is open while the clock
# is low, so that shift hold across the tile boundary does not depend on the two trees.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where each top chain enters a tile chain"
