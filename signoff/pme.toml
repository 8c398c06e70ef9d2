include = ["signoff/pme.limits.toml", "signoff/pme.sources.toml"]
design = "design.json"
# The timing audit of one mode and corner took 55 to 60 minutes alone on this block, against a time-out of 60
# at the command's own patience, and ran out beside a second sign-off run.
patience = 6

[files]
synth = "build/flow/results/asap7/pme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pme/base/6_final.odb"
gds = "build/flow/results/asap7/pme/base/6_final.gds"

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef", "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/pme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL declares the scan ports with scan_out tied low; the flow swaps every flop for its scan twin after synthesis and stitches the chains after placement and again by clock leaf after the tree."

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.reset_out_n", "u_core_reset.stage"]
modes = ["func"]
reason = "rst_core_n asserts asynchronously and is released through the two-flop synchronizer of reset_sync on clk_core."

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset.reset_out_n", "u_fab_reset.stage"]
modes = ["func"]
reason = "rst_fab_n asserts asynchronously and is released through the two-flop synchronizer of reset_sync on clk_fab."

[[allow]]
what = "constant_output"
names = ["cmd_cpl_data[34]", "cmd_cpl_data[35]", "cmd_cpl_data[36]", "cmd_cpl_data[37]", "cmd_cpl_data[38]", "cmd_cpl_data[39]", "cmd_cpl_data[55]", "copy_req_data[56]"]
reason = "Bits 39:34 of the completion word and bit 56 of the copy request are 0 by their formats, and status codes run from 0 to 7, so bit 55 of the completion word, the status field's top bit, is always 0."
