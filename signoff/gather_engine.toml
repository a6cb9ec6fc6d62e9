include = "signoff/gather_engine.limits.toml"
design = "design.json"

# The timing audit of func at SS ran past its time-out of 60 minutes on run 15's base, with the
# other checks beside it, so every time-out is five times the tool's own.
patience = 5

# The base database, after the post-route repair, and its GDS. Another routed database can be
# judged while working with -D final=PATH (without the extension); the GDS checks then fail
# for want of its GDS.
[vars]
final = "build/flow/results/asap7/gather_engine/postroute/6_final"

[files]
synth = "build/flow/results/asap7/gather_engine/base/1_2_yosys.v"
odb = "$final.odb"
gds = "$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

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
