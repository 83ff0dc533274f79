include = "signoff/chuxiong_cfr.limits.toml"
design = "design_eco.json"

# The rehearsal of the metal-only ECO on a build folder (make metal-eco). Its RTL is the block at
# metal revision 1. The sections below follow signoff/chuxiong_cfr.toml.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/eco/7_eco.odb"
gds = "$flow/eco/7_eco.gds"

# Only connections and wires may differ from the release's final database.
[frozen]
start = "$flow/7_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO reconnects placed cells and keeps every cell, fill included, where it is"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Drivers and loads at the ports, in both modes
# The neighbor drives the sample ports through small buffers across the abutment.
[[timing.port]]
name = ["a_in_*", "b_in_*"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["a_out_*", "b_out_*"]
load_ff = 10

# The fabric, the reset controller and the test controller are across the die.
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "rst_dsp_n", "hresetn", "scan_en", "scan_mode", "scan_in"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "scan_out"]
load_ff = 20

# The chip's clock tree ends in a strong buffer at the west edge.
[[timing.port]]
name = ["clk_dsp", "hclk"]
driver = "sg13g2_buf_8"
load_ff = 10

# hresetn is released on an hclk edge by the fabric, so it takes the bus budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]

# The scan ports carry no data in functional mode. Half a clk_dsp period keeps each chain's last
# flop timed to its output.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 3.472]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 3.472]

# In shift the tester launches and strobes every port through the chip's pads and wiring, which
# take a quarter of the 40 ns period at each end.
[[timing.port]]
name = ["scan_in", "a_in_*", "b_in_*", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out", "a_out_*", "b_out_*", "hrdata", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req*"]
reason = "the bus request enters the clk_dsp side through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack*", "u_regs.dsp_up*"]
reason = "the acknowledge and the clk_dsp side's out-of-reset flag enter the hclk side through u_ahb.u_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr*", "u_ahb.write*", "u_ahb.wdata*"]
reason = "held from before the request rises until the acknowledge returns, and read only once the synchronized request starts a transfer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata*", "u_regs.error*"]
reason = "held from before the acknowledge rises until the request falls, and loaded on the hclk side only when the synchronized acknowledge finishes the transfer"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and the chains are stitched after global placement"

# The lockup latch of chain 0 holds the last hclk flop's bit for the first clk_dsp flop.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the hclk and clk_dsp parts of scan chain 0"

# Above bit 17 only ID's block code reaches the read data, so its zero bits stay zero in every
# register and table word.
[[allow]]
what = "constant_output"
names = ["hrdata[18]", "hrdata[19]", "hrdata[22]", "hrdata[28]", "hrdata[29]"]
reason = "read data above bit 17 is zero in every register and table word and in the zero bits of ID's block code 0xCFB2"

[[allow]]
what = "unread_input"
names = ["hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "htrans[0]"]
reason = "write data above bit 17 is ignored, and a SEQ transfer is taken like a NONSEQ one, so htrans[0] carries nothing"
