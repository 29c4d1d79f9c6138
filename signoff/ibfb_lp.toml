include = "signoff/ibfb_lp.limits.toml"
design = "lp/ibfb_lp.json"

# The RTL, bench and model are release 1.3's at five modes with the
# base-layer field, the level's clock gates and the metal revision's
# patches (REVISION 1), timed at 6.944 ns, and the netlist that equivalence
# compares with is their synthesis. The layout is the level's own, from
# release 4.0's synthesis. The routed layout judged is that of the metal
# revision, or with -D layout=final the one before the timing ECO, which
# the ECO repairs.
[vars]
layout = "metal"

[files]
synth = "build/lp/reference/ibfb.v"
def = "build/lp/flow/$layout.def"
gds = "build/lp/flow/ibfb.gds"

# Release 4.0's routed database. The metal revision rewires spare cells and
# existing nets in metal and vias below Metal5, so every cell keeps its
# master and place, and the power grid's layers keep every shape. Two
# spare buffers join the clock tree, each between a gated tree's first
# inverter and the buffer that its Metal5 wire feeds.
[frozen]
start = "build/lp/flow/eco.def"
keep = ["ports", "base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_1_2_buf_4_0", "spare_1_3_buf_4_0", "clkbuf_2_0__f__00194_", "clkbuf_2_0__f__00199_"]
reason = "clknet_0__00194_ and clknet_0__00199_ exceeded the constraints' 0.15 ns clock-path transition at the slow corner, so the metal stage drives each through a spare buf_4 (flow/metal.tcl, CLOCK NETS)"

[[mode]]
name = "func"
sdc = ["constraints/ibfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibfb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[power]
workload = "test=workload"

# The kit's extra rules are left out, as at a release of over 10,000 cells.
# Their latch-up deck alone ran past 100 minutes on this block.
[decks]
extra_rules = false

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[timing]
max_slew_ns = 0.595
max_fanout = 8

# Budgets of ports that the specification leaves free: the scan ports in
# both modes, and the functional ports during shift, which keep their
# functional delays.
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 2.0]

[[timing.port]]
name = "slice_data*"
modes = ["shift"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = "rev_marker"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "kick_*"
modes = ["shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# VIEWS
# The pin order is the one hand-off view that is committed.
[[rebuilt]]
committed = "doc/ibfb_lp_pins.txt"
built = "build/lp/handoff/ibfb_pins.txt"

[[mutants.keep]]
module = "ibfb_reset_sync"
reason = "its reset asserts through two asynchronous stages in one time step, which the flattened simulation model does not order as the RTL does"

# STRUCTURE
# No register has a field in bits 15:12 or 31:28, and bits that no field
# names read as zero and are ignored on write (IBFB interface, Register map).
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 15:12 and 31:28 of every register are unused"

[[allow]]
what = "constant_output"
names = ["reg_rdata[12]", "reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]",
         "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "bits 15:12 and 31:28 of every register read as 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_regport.core_acknowledge"]
reason = "request and acknowledge levels of the four-phase handshake, each through ibfb_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_reset_copy.stage1"]
modes = ["func"]
reason = "an outside pin, released through ibfb_reset_sync on clk and on reg_clk; the copy on reg_clk asserts through its second stage, which the port's reset clears"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stage1", "u_port_reset.stage2"]
modes = ["func"]
reason = "an outside pin, released through ibfb_reset_sync on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_address", "u_regport.held_write", "u_regport.held_data"]
reason = "the held request word, stable while the request level is high; the core takes it after u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_read_data"]
reason = "the core's read data, held with its acknowledge; the port takes it after u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_coeffs.gen_entry[*].entry", "u_coeffs.shadow_gain", "u_coeffs.shadow_block"]
reason = "the shadow set, which the port leaves unchanged while a COMMIT waits; the active set copies it after u_request_sync"

# KICK MASK RUNS
# The release bench fills the twelve runs that a bench may have, so the
# mask's runs stand as a second bench of the same top and files.
[[extra_bench]]
top = "ibfb_tb"
files = ["build/lp/model/ibfb_model.sv", "build/lp/tb/ibfb_tb_pkg.sv", "build/lp/tb/ibfb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=mask_single", "+test=mask_clear", "+test=mask_alternate", "+test=mask_walk_one",
            "+test=mask_walk_zero", "+test=mask_commit_last", "+test=mask_resets", "+test=mask_port_reset_sweep", "+test=mask_relock",
            "+test=info_revision", "+test=read_hold",
            "+test=reframe_phase0", "+test=relock_missing", "+test=first_lock", "+test=phase_landing"]

# TARGETS OF THE METAL REVISION
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
