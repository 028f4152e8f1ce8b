include = "signoff/pearlite_dtu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pearlite_dtu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pearlite_dtu/base/6_final.odb"
gds = "build/flow/results/asap7/pearlite_dtu/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pearlite_dtu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pearlite_dtu_shift.sdc"]

# MACROS
# The kit ships no usable model for these; each has the project's own.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the database after synthesis; the RTL reserves the ports"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through its own synchronizer in every domain that uses it"
