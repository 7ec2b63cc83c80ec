include = "signoff/wdd.limits.toml"
design = "design.json"
patience = 3
# core_clk and reg_clk come from one generator, 1:2 with rising edges aligned
related_clocks = [["core_clk", "reg_clk"]]

[vars]
# Release 1.5 is the main flow's layout of the head's RTL, with spare cells
layout = "build/pnr"
stage = "final"
# The synthesized netlist that the layout must equal (a metal-only ECO's
# rehearsal sets its own)
netlist = "build/synth/wdd.v"

[files]
synth = "$netlist"
def = "$layout/$stage.def"
gds = "$layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/wdd_func.sdc"]
vars = { WDD_GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/wdd_shift.sdc"]
vars = { WDD_GRADE = "standard" }

[[mode]]
name = "capture"
sdc = ["constraints/wdd_capture.sdc"]
vars = { WDD_GRADE = "standard" }

# Benches beside the locked one, for mutants that it leaves alive. Sign-off
# counts them for coverage and mutants, and not at a release.
[[extra_bench]]
top = "wdd_function_tb"
files = ["tests/extra/wdd_function_tb.sv"]
plusargs = ["+test=early", "+test=order", "+test=scan", "+test=near_empty"]

[[extra_bench]]
top = "wdd_reset_tb"
files = ["tests/directed/wdd_reset_tb.sv"]
plusargs = ["+test=chan_reset", "+test=core_reset", "+test=reg_reset", "+test=reset_edge", "+test=reg_then_core"]

[[extra_bench]]
top = "wdd_control_tb"
files = ["tests/extra/wdd_control_tb.sv"]
plusargs = ["+test=limit", "+test=chan_reset", "+test=limit_reset", "+test=select_hold", "+test=select_hold_reset"]

# the kit's model of the register file has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# unread inputs
[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "registers are word aligned and the interface ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["csr_wdata[31]"]
reason = "no register has a writable bit 31"

[[allow]]
what = "unread_input"
names = ["in*_wlast"]
reason = "beats are counted from awlen, and the interface leaves wlast unchecked"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "outside reset pin, asserted at once and released through two flops of its own domain"

[[crossing]]
scheme = "reset"
from = ["chan_rst_n"]
to = ["u_chan_reset_sync.u_stage1", "u_chan_reset_sync.u_stage2"]
reason = "outside reset pin, asserted at once and released through two flops of its own domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.u_stage1", "u_reg_reset_sync.u_stage2"]
reason = "outside reset pin, asserted at once and released through two flops of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "chan_rst_n", "reg_rst_n"]
reason = "with test_mode at 1 the tester drives each domain's synchronous reset straight from its pin, around the synchronizer; test_mode is free in every mode, so this bypass is always in the search. The tester moves a reset only with the clocks stopped. In functional operation each pin also gates its own domain's handshake outputs, so that they fall at the assertion; that gate holds no state"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_stage2", "u_chan_reset_sync.u_stage2"]
reason = "a datapath domain's synchronized reset, taken into the other datapath domain through a two-flop synchronizer to stop and clear that side of each buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer*.chan_cleared", "u_buffer*.chan_running", "u_buffer*.core_cleared", "u_buffer*.core_running", "u_buffer*.read_gray", "u_buffer*.write_gray", "u_csr.error_clear_req", "u_csr.limit_req", "u_egress*.error_clear_ack", "u_egress*.error_flag", "u_egress*.limit_ack", "u_egress*.load_ack", "u_egress*.stall_count_gray", "u_hash_control.load_req"]
reason = "Gray-coded buffer pointers and stall counters, and the levels of four-phase request and acknowledge handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_hash_control.load_select0", "u_hash_control.load_select1"]
to = ["u_egress*.select*"]
reason = "masks held still while load_req is up; each egress takes them only once it sees load_req through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.limit_value"]
to = ["u_egress*.limit"]
reason = "credit limit held still while limit_req is up; each egress takes it only once it sees limit_req through its synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set by the tester before any clock starts and never moved in a session; 0 in functional operation"
