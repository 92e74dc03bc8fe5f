include = "signoff/tsr.limits.toml"
name = "tsr_b"
design = "eco/design_b.json"

[files]
synth = "build/stepping_b/synth/tsr_top.v"
def = "build/stepping_b/flow/final.def"
gds = "build/stepping_b/flow/final.gds"

# METAL-ONLY ECO ON STEPPING A
[frozen]
start = "build/stepping_a/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tsr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsr_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout, after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ing_wr.wr_count_gray"]
reason = "the front end's Gray sample count enters clk_core through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1_q", "u_rst_core.stage2_q"]
reason = "the core reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fe_n"]
to = ["u_ing_cnt.u_rst_fe.stage1_q", "u_ing_cnt.u_rst_fe.stage2_q", "u_rst_fe.stage1_q", "u_rst_fe.stage2_q"]
reason = "the front-end reset is released through its own synchronizer in each clock domain"
