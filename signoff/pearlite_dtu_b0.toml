include = ["signoff/pearlite_dtu_b0.limits.toml", "signoff/pearlite_dtu_bumps.toml"]
design = "design.json"
patience = 4

# The B0 database is made from A0's after its ECO; synthesis is A0's.
[files]
synth = "build/flow/results/asap7/pearlite_dtu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pearlite_dtu/b0/6_final.odb"
gds = "build/flow/results/asap7/pearlite_dtu/b0/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pearlite_dtu_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pearlite_dtu_b0_shift.sdc"]

# PORT BUDGETS OF THE B0 STEPPING
# The neighbours' boundary logic takes more of the cycle on the ingress stream and the host write outputs.
[[timing.port]]
name = ["rx_t*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["host_*"]
modes = ["func"]
output_ns = [0.0, 0.490]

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
# Scan data moves only in shift mode; in func mode the chain ends keep the A0 host port budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_flush.cmd", "u_flush.done", "u_flush.rx_req", "u_payload.wptr_gray", "u_payload.free_gray", "u_headers.wptr_gray", "u_headers.rptr_gray"]
reason = "flush handshake levels and Gray-coded FIFO pointers, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_headers.entries"]
reason = "header words are loaded into the core's head register only behind the synchronized write pointer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rx_tuser[63]", "rx_tuser[62]", "rx_tuser[61]", "rx_tuser[60]", "rx_tuser[59]", "rx_tuser[58]", "rx_tuser[57]", "rx_tuser[56]", "rx_tuser[55]", "rx_tuser[54]", "rx_tuser[53]", "rx_tuser[52]", "rx_tuser[51]", "rx_tuser[50]", "rx_tuser[49]", "rx_tuser[48]", "rx_tuser[47]", "rx_tuser[46]"]
reason = "reserved header bits, ignored by specification"

[[allow]]
what = "constant_output"
names = ["host_awid", "host_awsize", "host_awburst", "host_awlen[7]", "host_awlen[6]", "host_awaddr[63]", "host_awaddr[62]", "host_awaddr[61]", "host_awaddr[60]", "host_awaddr[59]", "host_awaddr[58]", "host_awaddr[57]", "host_awaddr[56]", "host_awaddr[55]", "host_awaddr[54]", "host_awaddr[53]", "host_awaddr[52]", "host_awaddr[51]", "host_awaddr[50]", "host_awaddr[49]", "host_awaddr[48]", "cpl_data[127]", "cpl_data[126]", "cpl_data[125]", "cpl_data[124]"]
reason = "one write ID, 64-byte INCR bursts of at most 64 beats, 48-bit host addresses and the reserved completion bits are fixed by specification"

# DELIBERATE FAULTS
# The goals check cannot catch a fault, so the project's own workload test stands in for it.
[[fault]]
patch = "tests/faults/slow_walker.patch"
command = "scripts/ingress_goal.sh"
says = "ingress below the goal"

# FROZEN AGAINST A0
# B0 starts from A0's routed database and may only size and buffer: the clock trees, the logic, the
# port list, the outline and the pins stay as A0 has them. The exceptions are the completion pins
# (cpl_data, cpl_valid, cpl_ready), which the B0 change moves from the south edge to the east edge.
[frozen]
start = "build/flow/results/asap7/pearlite_dtu/base/6_final.odb"
keep = ["clock_tree", "logic", "ports", "outline", "pins"]
except = ["cpl_data*", "cpl_valid", "cpl_ready"]
reason = "the completion pins move from the south edge to the upper segment of the east edge, which is the B0 change itself"
