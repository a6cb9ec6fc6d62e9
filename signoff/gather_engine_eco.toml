include = "signoff/gather_engine.limits.toml"
design = "design_b0.json"

# The timing audit of func at SS ran past its time-out of 60 minutes on run 15's base, with the
# other checks beside it, so every time-out is five times the tool's own.
patience = 5

# The B0 database, written by the timing ECO rounds on the frozen base database. Another routed
# database can be judged while working with -D final=PATH (without the extension).
[vars]
base = "build/flow/results/asap7/gather_engine/postroute/6_final"
final = "build/flow/results/asap7/gather_engine/eco/6_final"

# The frozen base netlist is the reference for equivalence, since the rounds change no logic.
[files]
synth = "$base.v"
odb = "$final.odb"
gds = "$final.gds"

# B0 is timed from the same constraints with the core clock at 940 ps.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "940" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "$base.odb"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "after netlist freeze the rounds may only resize, swap Vt, buffer and move cells; RTL, macro placement, clock tree and power grid stay as in the base"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The base netlist holds the scan chains, so equivalence compares them too; the RTL comparison
# holds scan_en low as in the base configuration.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan chains are stitched after placement of the base and are part of the frozen base netlist; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["rreq_data[76]", "rreq_data[77]", "rreq_data[78]", "rreq_data[79]", "rreq_data[80]", "rreq_data[81]",
         "rreq_data[82]", "rreq_data[83]", "rreq_data[84]", "rreq_data[85]", "rreq_data[86]", "rreq_data[87]"]
reason = "bits 87:76 of a host read request are zero by its format (Gather datatype engine: architecture, Interfaces)"

# Clock-domain crossings (specification, Registers and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["core_idle", "registers.ctrl_enable", "registers.ctrl_flush", "registers.enable_sync.q",
        "registers.error_acknowledge", "registers.error_request"]
reason = "levels through sync_2ff: enable and flush into the core; idle and the enable seen by the core into the APB domain; the error request and acknowledge of each four-phase handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.reset_out_n", "core_reset_sync.stage1"]
reason = "the core reset is asserted asynchronously and released through reset_sync on core_clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_sync.reset_out_n", "apb_reset_sync.stage1"]
reason = "the APB reset is asserted asynchronously and released through reset_sync on apb_clk"

[[crossing]]
scheme = "reset"
from = ["core_reset_sync.reset_out_n"]
reason = "the core's reset state reaches the APB domain only through the sync_2ff core_reset_sync, as a status level"

[[crossing]]
scheme = "qualified"
from = ["registers.base_committed"]
to = ["cache.table_base_q"]
reason = "held data: the APB side loads the committed base only at the write that raises CTRL.ENABLE, and no reset or other write changes it; the core samples it only at a rising edge of the synchronized enable, at least two clk cycles after that write"

# B0 targets
[[goal]]
figure = "period_ns"
max = 0.94

# One beat a cycle at 940 ps is 512 bits every 0.94 ns, 544.68 Gb/s, and 8-byte fragments give half that.
# The locked goals are A0's figures at 980 ps, so B0 holds its own.
[[goal]]
figure = "bench_gbps"
min = 544.6

[[goal]]
figure = "bench_gbps_short"
min = 272.0

# Instances touched over all rounds, as a share of the base's. The base count is the ECO's
# placed cells less those added plus those removed, so the goal follows the base as rebuilt.
[[goal]]
figure = "touched_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4.0
