# Glasgow-TL1 top level: sign-off of the strip with its hardened partitions
include = "signoff/tl1_top.limits.toml"
design = "designs/tl1_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tl1_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tl1_top.shift.sdc"]

# Ports that the specification's limits leave to the project: the clock and
# reset pins' drivers, the register clock's phase, and the scan ports, which
# carry no traffic in the functional mode.
[[timing.port]]
name = "reg_clk_en"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.070]
output_ns = [0.0, 0.070]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

# the tester in shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# hardened partitions, with each corner's timing view
[[macro]]
name = "tl1_slice"
lef = "build/slice/views/tl1_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/tl1_slice_slow.lib", typical = "build/slice/views/tl1_slice_typical.lib", fast = "build/slice/views/tl1_slice_fast.lib" }

[[macro]]
name = "tl1_seq"
lef = "build/seq/views/tl1_seq.lef"
gds = "build/seq/final.gds"
lib = { slow = "build/seq/views/tl1_seq_slow.lib", typical = "build/seq/views/tl1_seq_typical.lib", fast = "build/seq/views/tl1_seq_fast.lib" }

# memories inside the partitions
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# Both reset pins are asynchronous; each goes only to its domain's
# two-stage synchroniser, whose output the logic then retimes.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins of the clk and reg_clk domains, each into its own synchroniser"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The fill port's constant attributes and the register port's responses are
# fixed by the interface, and the cache counts fill beats itself.
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot", "s_axil_bresp", "s_axil_rresp",
         "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_araddr[6]"]
reason = "AXI attributes and responses that the interface fixes (INCR bursts of four 32-byte beats from a 128-byte line address, OKAY on every register access)"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the fill unit counts the four beats of a burst itself, as the interface states"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "SLVERR and DECERR both poison the beat and OKAY and EXOKAY both leave it clean, so only bit 1 of the response decides"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
         "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]"]
reason = "no register of the interface has a writable bit from 21 to 30 (INJ_DATA holds bits 20:0 and 31)"
