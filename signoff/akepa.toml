include = "signoff/akepa.limits.toml"
design = "designs/akepa.json"
patience = 4

[files]
synth = "build/flow/akepa/results/asap7/akepa/base/1_2_yosys.v"
odb = "build/flow/akepa/results/asap7/akepa/base/6_final.odb"
gds = "build/flow/akepa/results/asap7/akepa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/akepa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/akepa.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/fakeram7_256x256.sv"]

[[macro]]
name = "akepa_tile"
lef = "build/flow/akepa_tile/results/asap7/akepa_tile/base/akepa_tile.lef"
gds = "build/flow/akepa_tile/results/asap7/akepa_tile/base/6_final.gds"
lib = { slow = "build/flow/akepa_tile/results/asap7/akepa_tile/base/akepa_tile_slow.lib", typical = "build/flow/akepa_tile/results/asap7/akepa_tile/base/akepa_tile_typ.lib", fast = "build/flow/akepa_tile/results/asap7/akepa_tile/base/akepa_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset enters through its own akepa_reset_sync"

# fakeram7_256x256 has no power model, so each SRAM is taken at 3 mW, an estimate
[power]
macro_mw.fakeram7_256x256 = 3.0
