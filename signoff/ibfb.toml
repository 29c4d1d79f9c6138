include = "signoff/ibfb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ibfb.v"
def = "build/flow/detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/ibfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibfb_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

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
