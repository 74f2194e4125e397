# Glasgow-TL1 top level: settings that every revision shares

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

# In the functional mode scan_en is held low, so the scan data that the top
# passes on to the partitions' scan inputs is taken by no flop. The shift
# mode times these paths.
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_seq.scan_in", "u_slice*.scan_in"]
reason = "scan data into the partitions' scan inputs, which no flop takes while scan_en is low in the functional mode"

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

# Feed points: each bump of the assumed array as points on the M9 straps under its
# 16 um pad. Written by 'tclsh flow/tl1_top/bumps.tcl build/top/1_floorplan.def'.
[power]
sources.VDD = [
  ["M9", 21.429, 19.000], ["M9", 21.429, 22.000], ["M9", 21.429, 25.000], ["M9", 21.429, 28.000], ["M9", 21.429, 31.000], ["M9", 28.572, 19.000], ["M9", 28.572, 22.000], ["M9", 28.572, 25.000], ["M9", 28.572, 28.000], ["M9", 28.572, 31.000],
  ["M9", 71.430, 19.000], ["M9", 71.430, 22.000], ["M9", 71.430, 25.000], ["M9", 71.430, 28.000], ["M9", 71.430, 31.000], ["M9", 78.573, 19.000], ["M9", 78.573, 22.000], ["M9", 78.573, 25.000], ["M9", 78.573, 28.000], ["M9", 78.573, 31.000],
  ["M9", 121.431, 19.000], ["M9", 121.431, 22.000], ["M9", 121.431, 25.000], ["M9", 121.431, 28.000], ["M9", 121.431, 31.000], ["M9", 128.574, 19.000], ["M9", 128.574, 22.000], ["M9", 128.574, 25.000], ["M9", 128.574, 28.000], ["M9", 128.574, 31.000],
  ["M9", 171.432, 19.000], ["M9", 171.432, 22.000], ["M9", 171.432, 25.000], ["M9", 171.432, 28.000], ["M9", 171.432, 31.000], ["M9", 178.575, 19.000], ["M9", 178.575, 22.000], ["M9", 178.575, 25.000], ["M9", 178.575, 28.000], ["M9", 178.575, 31.000],
  ["M9", 221.433, 19.000], ["M9", 221.433, 22.000], ["M9", 221.433, 25.000], ["M9", 221.433, 28.000], ["M9", 221.433, 31.000], ["M9", 228.576, 19.000], ["M9", 228.576, 22.000], ["M9", 228.576, 25.000], ["M9", 228.576, 28.000], ["M9", 228.576, 31.000],
  ["M9", 271.434, 19.000], ["M9", 271.434, 22.000], ["M9", 271.434, 25.000], ["M9", 271.434, 28.000], ["M9", 271.434, 31.000], ["M9", 278.577, 19.000], ["M9", 278.577, 22.000], ["M9", 278.577, 25.000], ["M9", 278.577, 28.000], ["M9", 278.577, 31.000],
  ["M9", 321.435, 19.000], ["M9", 321.435, 22.000], ["M9", 321.435, 25.000], ["M9", 321.435, 28.000], ["M9", 321.435, 31.000], ["M9", 328.578, 19.000], ["M9", 328.578, 22.000], ["M9", 328.578, 25.000], ["M9", 328.578, 28.000], ["M9", 328.578, 31.000],
  ["M9", 371.436, 19.000], ["M9", 371.436, 22.000], ["M9", 371.436, 25.000], ["M9", 371.436, 28.000], ["M9", 371.436, 31.000], ["M9", 378.579, 19.000], ["M9", 378.579, 22.000], ["M9", 378.579, 25.000], ["M9", 378.579, 28.000], ["M9", 378.579, 31.000],
  ["M9", 421.437, 19.000], ["M9", 421.437, 22.000], ["M9", 421.437, 25.000], ["M9", 421.437, 28.000], ["M9", 421.437, 31.000], ["M9", 428.580, 19.000], ["M9", 428.580, 22.000], ["M9", 428.580, 25.000], ["M9", 428.580, 28.000], ["M9", 428.580, 31.000],
  ["M9", 471.438, 19.000], ["M9", 471.438, 22.000], ["M9", 471.438, 25.000], ["M9", 471.438, 28.000], ["M9", 471.438, 31.000], ["M9", 478.581, 19.000], ["M9", 478.581, 22.000], ["M9", 478.581, 25.000], ["M9", 478.581, 28.000], ["M9", 478.581, 31.000],
  ["M9", 521.439, 19.000], ["M9", 521.439, 22.000], ["M9", 521.439, 25.000], ["M9", 521.439, 28.000], ["M9", 521.439, 31.000], ["M9", 528.582, 19.000], ["M9", 528.582, 22.000], ["M9", 528.582, 25.000], ["M9", 528.582, 28.000], ["M9", 528.582, 31.000],
  ["M9", 571.440, 19.000], ["M9", 571.440, 22.000], ["M9", 571.440, 25.000], ["M9", 571.440, 28.000], ["M9", 571.440, 31.000], ["M9", 578.583, 19.000], ["M9", 578.583, 22.000], ["M9", 578.583, 25.000], ["M9", 578.583, 28.000], ["M9", 578.583, 31.000],
  ["M9", 621.441, 19.000], ["M9", 621.441, 22.000], ["M9", 621.441, 25.000], ["M9", 621.441, 28.000], ["M9", 621.441, 31.000], ["M9", 628.584, 19.000], ["M9", 628.584, 22.000], ["M9", 628.584, 25.000], ["M9", 628.584, 28.000], ["M9", 628.584, 31.000],
  ["M9", 671.442, 19.000], ["M9", 671.442, 22.000], ["M9", 671.442, 25.000], ["M9", 671.442, 28.000], ["M9", 671.442, 31.000], ["M9", 678.585, 19.000], ["M9", 678.585, 22.000], ["M9", 678.585, 25.000], ["M9", 678.585, 28.000], ["M9", 678.585, 31.000],
  ["M9", 721.443, 19.000], ["M9", 721.443, 22.000], ["M9", 721.443, 25.000], ["M9", 721.443, 28.000], ["M9", 721.443, 31.000], ["M9", 728.586, 19.000], ["M9", 728.586, 22.000], ["M9", 728.586, 25.000], ["M9", 728.586, 28.000], ["M9", 728.586, 31.000],
  ["M9", 771.444, 19.000], ["M9", 771.444, 22.000], ["M9", 771.444, 25.000], ["M9", 771.444, 28.000], ["M9", 771.444, 31.000], ["M9", 778.587, 19.000], ["M9", 778.587, 22.000], ["M9", 778.587, 25.000], ["M9", 778.587, 28.000], ["M9", 778.587, 31.000],
  ["M9", 821.445, 19.000], ["M9", 821.445, 22.000], ["M9", 821.445, 25.000], ["M9", 821.445, 28.000], ["M9", 821.445, 31.000], ["M9", 828.588, 19.000], ["M9", 828.588, 22.000], ["M9", 828.588, 25.000], ["M9", 828.588, 28.000], ["M9", 828.588, 31.000],
  ["M9", 871.446, 19.000], ["M9", 871.446, 22.000], ["M9", 871.446, 25.000], ["M9", 871.446, 28.000], ["M9", 871.446, 31.000], ["M9", 878.589, 19.000], ["M9", 878.589, 22.000], ["M9", 878.589, 25.000], ["M9", 878.589, 28.000], ["M9", 878.589, 31.000],
  ["M9", 921.447, 19.000], ["M9", 921.447, 22.000], ["M9", 921.447, 25.000], ["M9", 921.447, 28.000], ["M9", 921.447, 31.000], ["M9", 928.590, 19.000], ["M9", 928.590, 22.000], ["M9", 928.590, 25.000], ["M9", 928.590, 28.000], ["M9", 928.590, 31.000],
  ["M9", 971.448, 19.000], ["M9", 971.448, 22.000], ["M9", 971.448, 25.000], ["M9", 971.448, 28.000], ["M9", 971.448, 31.000], ["M9", 978.591, 19.000], ["M9", 978.591, 22.000], ["M9", 978.591, 25.000], ["M9", 978.591, 28.000], ["M9", 978.591, 31.000],
  ["M9", 21.429, 69.000], ["M9", 21.429, 72.000], ["M9", 21.429, 75.000], ["M9", 21.429, 78.000], ["M9", 21.429, 81.000], ["M9", 28.572, 69.000], ["M9", 28.572, 72.000], ["M9", 28.572, 75.000], ["M9", 28.572, 78.000], ["M9", 28.572, 81.000],
  ["M9", 71.430, 69.000], ["M9", 71.430, 72.000], ["M9", 71.430, 75.000], ["M9", 71.430, 78.000], ["M9", 71.430, 81.000], ["M9", 78.573, 69.000], ["M9", 78.573, 72.000], ["M9", 78.573, 75.000], ["M9", 78.573, 78.000], ["M9", 78.573, 81.000],
  ["M9", 121.431, 69.000], ["M9", 121.431, 72.000], ["M9", 121.431, 75.000], ["M9", 121.431, 78.000], ["M9", 121.431, 81.000], ["M9", 128.574, 69.000], ["M9", 128.574, 72.000], ["M9", 128.574, 75.000], ["M9", 128.574, 78.000], ["M9", 128.574, 81.000],
  ["M9", 171.432, 69.000], ["M9", 171.432, 72.000], ["M9", 171.432, 75.000], ["M9", 171.432, 78.000], ["M9", 171.432, 81.000], ["M9", 178.575, 69.000], ["M9", 178.575, 72.000], ["M9", 178.575, 75.000], ["M9", 178.575, 78.000], ["M9", 178.575, 81.000],
  ["M9", 221.433, 69.000], ["M9", 221.433, 72.000], ["M9", 221.433, 75.000], ["M9", 221.433, 78.000], ["M9", 221.433, 81.000], ["M9", 228.576, 69.000], ["M9", 228.576, 72.000], ["M9", 228.576, 75.000], ["M9", 228.576, 78.000], ["M9", 228.576, 81.000],
  ["M9", 271.434, 69.000], ["M9", 271.434, 72.000], ["M9", 271.434, 75.000], ["M9", 271.434, 78.000], ["M9", 271.434, 81.000], ["M9", 278.577, 69.000], ["M9", 278.577, 72.000], ["M9", 278.577, 75.000], ["M9", 278.577, 78.000], ["M9", 278.577, 81.000],
  ["M9", 321.435, 69.000], ["M9", 321.435, 72.000], ["M9", 321.435, 75.000], ["M9", 321.435, 78.000], ["M9", 321.435, 81.000], ["M9", 328.578, 69.000], ["M9", 328.578, 72.000], ["M9", 328.578, 75.000], ["M9", 328.578, 78.000], ["M9", 328.578, 81.000],
  ["M9", 371.436, 69.000], ["M9", 371.436, 72.000], ["M9", 371.436, 75.000], ["M9", 371.436, 78.000], ["M9", 371.436, 81.000], ["M9", 378.579, 69.000], ["M9", 378.579, 72.000], ["M9", 378.579, 75.000], ["M9", 378.579, 78.000], ["M9", 378.579, 81.000],
  ["M9", 421.437, 69.000], ["M9", 421.437, 72.000], ["M9", 421.437, 75.000], ["M9", 421.437, 78.000], ["M9", 421.437, 81.000], ["M9", 428.580, 69.000], ["M9", 428.580, 72.000], ["M9", 428.580, 75.000], ["M9", 428.580, 78.000], ["M9", 428.580, 81.000],
  ["M9", 471.438, 69.000], ["M9", 471.438, 72.000], ["M9", 471.438, 75.000], ["M9", 471.438, 78.000], ["M9", 471.438, 81.000], ["M9", 478.581, 69.000], ["M9", 478.581, 72.000], ["M9", 478.581, 75.000], ["M9", 478.581, 78.000], ["M9", 478.581, 81.000],
  ["M9", 521.439, 69.000], ["M9", 521.439, 72.000], ["M9", 521.439, 75.000], ["M9", 521.439, 78.000], ["M9", 521.439, 81.000], ["M9", 528.582, 69.000], ["M9", 528.582, 72.000], ["M9", 528.582, 75.000], ["M9", 528.582, 78.000], ["M9", 528.582, 81.000],
  ["M9", 571.440, 69.000], ["M9", 571.440, 72.000], ["M9", 571.440, 75.000], ["M9", 571.440, 78.000], ["M9", 571.440, 81.000], ["M9", 578.583, 69.000], ["M9", 578.583, 72.000], ["M9", 578.583, 75.000], ["M9", 578.583, 78.000], ["M9", 578.583, 81.000],
  ["M9", 621.441, 69.000], ["M9", 621.441, 72.000], ["M9", 621.441, 75.000], ["M9", 621.441, 78.000], ["M9", 621.441, 81.000], ["M9", 628.584, 69.000], ["M9", 628.584, 72.000], ["M9", 628.584, 75.000], ["M9", 628.584, 78.000], ["M9", 628.584, 81.000],
  ["M9", 671.442, 69.000], ["M9", 671.442, 72.000], ["M9", 671.442, 75.000], ["M9", 671.442, 78.000], ["M9", 671.442, 81.000], ["M9", 678.585, 69.000], ["M9", 678.585, 72.000], ["M9", 678.585, 75.000], ["M9", 678.585, 78.000], ["M9", 678.585, 81.000],
  ["M9", 721.443, 69.000], ["M9", 721.443, 72.000], ["M9", 721.443, 75.000], ["M9", 721.443, 78.000], ["M9", 721.443, 81.000], ["M9", 728.586, 69.000], ["M9", 728.586, 72.000], ["M9", 728.586, 75.000], ["M9", 728.586, 78.000], ["M9", 728.586, 81.000],
  ["M9", 771.444, 69.000], ["M9", 771.444, 72.000], ["M9", 771.444, 75.000], ["M9", 771.444, 78.000], ["M9", 771.444, 81.000], ["M9", 778.587, 69.000], ["M9", 778.587, 72.000], ["M9", 778.587, 75.000], ["M9", 778.587, 78.000], ["M9", 778.587, 81.000],
  ["M9", 821.445, 69.000], ["M9", 821.445, 72.000], ["M9", 821.445, 75.000], ["M9", 821.445, 78.000], ["M9", 821.445, 81.000], ["M9", 828.588, 69.000], ["M9", 828.588, 72.000], ["M9", 828.588, 75.000], ["M9", 828.588, 78.000], ["M9", 828.588, 81.000],
  ["M9", 871.446, 69.000], ["M9", 871.446, 72.000], ["M9", 871.446, 75.000], ["M9", 871.446, 78.000], ["M9", 871.446, 81.000], ["M9", 878.589, 69.000], ["M9", 878.589, 72.000], ["M9", 878.589, 75.000], ["M9", 878.589, 78.000], ["M9", 878.589, 81.000],
  ["M9", 921.447, 69.000], ["M9", 921.447, 72.000], ["M9", 921.447, 75.000], ["M9", 921.447, 78.000], ["M9", 921.447, 81.000], ["M9", 928.590, 69.000], ["M9", 928.590, 72.000], ["M9", 928.590, 75.000], ["M9", 928.590, 78.000], ["M9", 928.590, 81.000],
  ["M9", 971.448, 69.000], ["M9", 971.448, 72.000], ["M9", 971.448, 75.000], ["M9", 971.448, 78.000], ["M9", 971.448, 81.000], ["M9", 978.591, 69.000], ["M9", 978.591, 72.000], ["M9", 978.591, 75.000], ["M9", 978.591, 78.000], ["M9", 978.591, 81.000],
  ["M9", 21.429, 119.000], ["M9", 21.429, 122.000], ["M9", 21.429, 125.000], ["M9", 21.429, 128.000], ["M9", 21.429, 131.000], ["M9", 28.572, 119.000], ["M9", 28.572, 122.000], ["M9", 28.572, 125.000], ["M9", 28.572, 128.000], ["M9", 28.572, 131.000],
  ["M9", 71.430, 119.000], ["M9", 71.430, 122.000], ["M9", 71.430, 125.000], ["M9", 71.430, 128.000], ["M9", 71.430, 131.000], ["M9", 78.573, 119.000], ["M9", 78.573, 122.000], ["M9", 78.573, 125.000], ["M9", 78.573, 128.000], ["M9", 78.573, 131.000],
  ["M9", 121.431, 119.000], ["M9", 121.431, 122.000], ["M9", 121.431, 125.000], ["M9", 121.431, 128.000], ["M9", 121.431, 131.000], ["M9", 128.574, 119.000], ["M9", 128.574, 122.000], ["M9", 128.574, 125.000], ["M9", 128.574, 128.000], ["M9", 128.574, 131.000],
  ["M9", 171.432, 119.000], ["M9", 171.432, 122.000], ["M9", 171.432, 125.000], ["M9", 171.432, 128.000], ["M9", 171.432, 131.000], ["M9", 178.575, 119.000], ["M9", 178.575, 122.000], ["M9", 178.575, 125.000], ["M9", 178.575, 128.000], ["M9", 178.575, 131.000],
  ["M9", 221.433, 119.000], ["M9", 221.433, 122.000], ["M9", 221.433, 125.000], ["M9", 221.433, 128.000], ["M9", 221.433, 131.000], ["M9", 228.576, 119.000], ["M9", 228.576, 122.000], ["M9", 228.576, 125.000], ["M9", 228.576, 128.000], ["M9", 228.576, 131.000],
  ["M9", 271.434, 119.000], ["M9", 271.434, 122.000], ["M9", 271.434, 125.000], ["M9", 271.434, 128.000], ["M9", 271.434, 131.000], ["M9", 278.577, 119.000], ["M9", 278.577, 122.000], ["M9", 278.577, 125.000], ["M9", 278.577, 128.000], ["M9", 278.577, 131.000],
  ["M9", 321.435, 119.000], ["M9", 321.435, 122.000], ["M9", 321.435, 125.000], ["M9", 321.435, 128.000], ["M9", 321.435, 131.000], ["M9", 328.578, 119.000], ["M9", 328.578, 122.000], ["M9", 328.578, 125.000], ["M9", 328.578, 128.000], ["M9", 328.578, 131.000],
  ["M9", 371.436, 119.000], ["M9", 371.436, 122.000], ["M9", 371.436, 125.000], ["M9", 371.436, 128.000], ["M9", 371.436, 131.000], ["M9", 378.579, 119.000], ["M9", 378.579, 122.000], ["M9", 378.579, 125.000], ["M9", 378.579, 128.000], ["M9", 378.579, 131.000],
  ["M9", 421.437, 119.000], ["M9", 421.437, 122.000], ["M9", 421.437, 125.000], ["M9", 421.437, 128.000], ["M9", 421.437, 131.000], ["M9", 428.580, 119.000], ["M9", 428.580, 122.000], ["M9", 428.580, 125.000], ["M9", 428.580, 128.000], ["M9", 428.580, 131.000],
  ["M9", 471.438, 119.000], ["M9", 471.438, 122.000], ["M9", 471.438, 125.000], ["M9", 471.438, 128.000], ["M9", 471.438, 131.000], ["M9", 478.581, 119.000], ["M9", 478.581, 122.000], ["M9", 478.581, 125.000], ["M9", 478.581, 128.000], ["M9", 478.581, 131.000],
  ["M9", 521.439, 119.000], ["M9", 521.439, 122.000], ["M9", 521.439, 125.000], ["M9", 521.439, 128.000], ["M9", 521.439, 131.000], ["M9", 528.582, 119.000], ["M9", 528.582, 122.000], ["M9", 528.582, 125.000], ["M9", 528.582, 128.000], ["M9", 528.582, 131.000],
  ["M9", 571.440, 119.000], ["M9", 571.440, 122.000], ["M9", 571.440, 125.000], ["M9", 571.440, 128.000], ["M9", 571.440, 131.000], ["M9", 578.583, 119.000], ["M9", 578.583, 122.000], ["M9", 578.583, 125.000], ["M9", 578.583, 128.000], ["M9", 578.583, 131.000],
  ["M9", 621.441, 119.000], ["M9", 621.441, 122.000], ["M9", 621.441, 125.000], ["M9", 621.441, 128.000], ["M9", 621.441, 131.000], ["M9", 628.584, 119.000], ["M9", 628.584, 122.000], ["M9", 628.584, 125.000], ["M9", 628.584, 128.000], ["M9", 628.584, 131.000],
  ["M9", 671.442, 119.000], ["M9", 671.442, 122.000], ["M9", 671.442, 125.000], ["M9", 671.442, 128.000], ["M9", 671.442, 131.000], ["M9", 678.585, 119.000], ["M9", 678.585, 122.000], ["M9", 678.585, 125.000], ["M9", 678.585, 128.000], ["M9", 678.585, 131.000],
  ["M9", 721.443, 119.000], ["M9", 721.443, 122.000], ["M9", 721.443, 125.000], ["M9", 721.443, 128.000], ["M9", 721.443, 131.000], ["M9", 728.586, 119.000], ["M9", 728.586, 122.000], ["M9", 728.586, 125.000], ["M9", 728.586, 128.000], ["M9", 728.586, 131.000],
  ["M9", 771.444, 119.000], ["M9", 771.444, 122.000], ["M9", 771.444, 125.000], ["M9", 771.444, 128.000], ["M9", 771.444, 131.000], ["M9", 778.587, 119.000], ["M9", 778.587, 122.000], ["M9", 778.587, 125.000], ["M9", 778.587, 128.000], ["M9", 778.587, 131.000],
  ["M9", 821.445, 119.000], ["M9", 821.445, 122.000], ["M9", 821.445, 125.000], ["M9", 821.445, 128.000], ["M9", 821.445, 131.000], ["M9", 828.588, 119.000], ["M9", 828.588, 122.000], ["M9", 828.588, 125.000], ["M9", 828.588, 128.000], ["M9", 828.588, 131.000],
  ["M9", 871.446, 119.000], ["M9", 871.446, 122.000], ["M9", 871.446, 125.000], ["M9", 871.446, 128.000], ["M9", 871.446, 131.000], ["M9", 878.589, 119.000], ["M9", 878.589, 122.000], ["M9", 878.589, 125.000], ["M9", 878.589, 128.000], ["M9", 878.589, 131.000],
  ["M9", 921.447, 119.000], ["M9", 921.447, 122.000], ["M9", 921.447, 125.000], ["M9", 921.447, 128.000], ["M9", 921.447, 131.000], ["M9", 928.590, 119.000], ["M9", 928.590, 122.000], ["M9", 928.590, 125.000], ["M9", 928.590, 128.000], ["M9", 928.590, 131.000],
  ["M9", 971.448, 119.000], ["M9", 971.448, 122.000], ["M9", 971.448, 125.000], ["M9", 971.448, 128.000], ["M9", 971.448, 131.000], ["M9", 978.591, 119.000], ["M9", 978.591, 122.000], ["M9", 978.591, 125.000], ["M9", 978.591, 128.000], ["M9", 978.591, 131.000],
  ["M9", 21.429, 169.000], ["M9", 21.429, 172.000], ["M9", 21.429, 175.000], ["M9", 21.429, 178.000], ["M9", 21.429, 181.000], ["M9", 28.572, 169.000], ["M9", 28.572, 172.000], ["M9", 28.572, 175.000], ["M9", 28.572, 178.000], ["M9", 28.572, 181.000],
  ["M9", 71.430, 169.000], ["M9", 71.430, 172.000], ["M9", 71.430, 175.000], ["M9", 71.430, 178.000], ["M9", 71.430, 181.000], ["M9", 78.573, 169.000], ["M9", 78.573, 172.000], ["M9", 78.573, 175.000], ["M9", 78.573, 178.000], ["M9", 78.573, 181.000],
  ["M9", 121.431, 169.000], ["M9", 121.431, 172.000], ["M9", 121.431, 175.000], ["M9", 121.431, 178.000], ["M9", 121.431, 181.000], ["M9", 128.574, 169.000], ["M9", 128.574, 172.000], ["M9", 128.574, 175.000], ["M9", 128.574, 178.000], ["M9", 128.574, 181.000],
  ["M9", 171.432, 169.000], ["M9", 171.432, 172.000], ["M9", 171.432, 175.000], ["M9", 171.432, 178.000], ["M9", 171.432, 181.000], ["M9", 178.575, 169.000], ["M9", 178.575, 172.000], ["M9", 178.575, 175.000], ["M9", 178.575, 178.000], ["M9", 178.575, 181.000],
  ["M9", 221.433, 169.000], ["M9", 221.433, 172.000], ["M9", 221.433, 175.000], ["M9", 221.433, 178.000], ["M9", 221.433, 181.000], ["M9", 228.576, 169.000], ["M9", 228.576, 172.000], ["M9", 228.576, 175.000], ["M9", 228.576, 178.000], ["M9", 228.576, 181.000],
  ["M9", 271.434, 169.000], ["M9", 271.434, 172.000], ["M9", 271.434, 175.000], ["M9", 271.434, 178.000], ["M9", 271.434, 181.000], ["M9", 278.577, 169.000], ["M9", 278.577, 172.000], ["M9", 278.577, 175.000], ["M9", 278.577, 178.000], ["M9", 278.577, 181.000],
  ["M9", 321.435, 169.000], ["M9", 321.435, 172.000], ["M9", 321.435, 175.000], ["M9", 321.435, 178.000], ["M9", 321.435, 181.000], ["M9", 328.578, 169.000], ["M9", 328.578, 172.000], ["M9", 328.578, 175.000], ["M9", 328.578, 178.000], ["M9", 328.578, 181.000],
  ["M9", 371.436, 169.000], ["M9", 371.436, 172.000], ["M9", 371.436, 175.000], ["M9", 371.436, 178.000], ["M9", 371.436, 181.000], ["M9", 378.579, 169.000], ["M9", 378.579, 172.000], ["M9", 378.579, 175.000], ["M9", 378.579, 178.000], ["M9", 378.579, 181.000],
  ["M9", 421.437, 169.000], ["M9", 421.437, 172.000], ["M9", 421.437, 175.000], ["M9", 421.437, 178.000], ["M9", 421.437, 181.000], ["M9", 428.580, 169.000], ["M9", 428.580, 172.000], ["M9", 428.580, 175.000], ["M9", 428.580, 178.000], ["M9", 428.580, 181.000],
  ["M9", 471.438, 169.000], ["M9", 471.438, 172.000], ["M9", 471.438, 175.000], ["M9", 471.438, 178.000], ["M9", 471.438, 181.000], ["M9", 478.581, 169.000], ["M9", 478.581, 172.000], ["M9", 478.581, 175.000], ["M9", 478.581, 178.000], ["M9", 478.581, 181.000],
  ["M9", 521.439, 169.000], ["M9", 521.439, 172.000], ["M9", 521.439, 175.000], ["M9", 521.439, 178.000], ["M9", 521.439, 181.000], ["M9", 528.582, 169.000], ["M9", 528.582, 172.000], ["M9", 528.582, 175.000], ["M9", 528.582, 178.000], ["M9", 528.582, 181.000],
  ["M9", 571.440, 169.000], ["M9", 571.440, 172.000], ["M9", 571.440, 175.000], ["M9", 571.440, 178.000], ["M9", 571.440, 181.000], ["M9", 578.583, 169.000], ["M9", 578.583, 172.000], ["M9", 578.583, 175.000], ["M9", 578.583, 178.000], ["M9", 578.583, 181.000],
  ["M9", 621.441, 169.000], ["M9", 621.441, 172.000], ["M9", 621.441, 175.000], ["M9", 621.441, 178.000], ["M9", 621.441, 181.000], ["M9", 628.584, 169.000], ["M9", 628.584, 172.000], ["M9", 628.584, 175.000], ["M9", 628.584, 178.000], ["M9", 628.584, 181.000],
  ["M9", 671.442, 169.000], ["M9", 671.442, 172.000], ["M9", 671.442, 175.000], ["M9", 671.442, 178.000], ["M9", 671.442, 181.000], ["M9", 678.585, 169.000], ["M9", 678.585, 172.000], ["M9", 678.585, 175.000], ["M9", 678.585, 178.000], ["M9", 678.585, 181.000],
  ["M9", 721.443, 169.000], ["M9", 721.443, 172.000], ["M9", 721.443, 175.000], ["M9", 721.443, 178.000], ["M9", 721.443, 181.000], ["M9", 728.586, 169.000], ["M9", 728.586, 172.000], ["M9", 728.586, 175.000], ["M9", 728.586, 178.000], ["M9", 728.586, 181.000],
  ["M9", 771.444, 169.000], ["M9", 771.444, 172.000], ["M9", 771.444, 175.000], ["M9", 771.444, 178.000], ["M9", 771.444, 181.000], ["M9", 778.587, 169.000], ["M9", 778.587, 172.000], ["M9", 778.587, 175.000], ["M9", 778.587, 178.000], ["M9", 778.587, 181.000],
  ["M9", 821.445, 169.000], ["M9", 821.445, 172.000], ["M9", 821.445, 175.000], ["M9", 821.445, 178.000], ["M9", 821.445, 181.000], ["M9", 828.588, 169.000], ["M9", 828.588, 172.000], ["M9", 828.588, 175.000], ["M9", 828.588, 178.000], ["M9", 828.588, 181.000],
  ["M9", 871.446, 169.000], ["M9", 871.446, 172.000], ["M9", 871.446, 175.000], ["M9", 871.446, 178.000], ["M9", 871.446, 181.000], ["M9", 878.589, 169.000], ["M9", 878.589, 172.000], ["M9", 878.589, 175.000], ["M9", 878.589, 178.000], ["M9", 878.589, 181.000],
  ["M9", 921.447, 169.000], ["M9", 921.447, 172.000], ["M9", 921.447, 175.000], ["M9", 921.447, 178.000], ["M9", 921.447, 181.000], ["M9", 928.590, 169.000], ["M9", 928.590, 172.000], ["M9", 928.590, 175.000], ["M9", 928.590, 178.000], ["M9", 928.590, 181.000],
  ["M9", 971.448, 169.000], ["M9", 971.448, 172.000], ["M9", 971.448, 175.000], ["M9", 971.448, 178.000], ["M9", 971.448, 181.000], ["M9", 978.591, 169.000], ["M9", 978.591, 172.000], ["M9", 978.591, 175.000], ["M9", 978.591, 178.000], ["M9", 978.591, 181.000],
  ["M9", 21.429, 219.000], ["M9", 21.429, 222.000], ["M9", 21.429, 225.000], ["M9", 21.429, 228.000], ["M9", 21.429, 231.000], ["M9", 28.572, 219.000], ["M9", 28.572, 222.000], ["M9", 28.572, 225.000], ["M9", 28.572, 228.000], ["M9", 28.572, 231.000],
  ["M9", 71.430, 219.000], ["M9", 71.430, 222.000], ["M9", 71.430, 225.000], ["M9", 71.430, 228.000], ["M9", 71.430, 231.000], ["M9", 78.573, 219.000], ["M9", 78.573, 222.000], ["M9", 78.573, 225.000], ["M9", 78.573, 228.000], ["M9", 78.573, 231.000],
  ["M9", 121.431, 219.000], ["M9", 121.431, 222.000], ["M9", 121.431, 225.000], ["M9", 121.431, 228.000], ["M9", 121.431, 231.000], ["M9", 128.574, 219.000], ["M9", 128.574, 222.000], ["M9", 128.574, 225.000], ["M9", 128.574, 228.000], ["M9", 128.574, 231.000],
  ["M9", 171.432, 219.000], ["M9", 171.432, 222.000], ["M9", 171.432, 225.000], ["M9", 171.432, 228.000], ["M9", 171.432, 231.000], ["M9", 178.575, 219.000], ["M9", 178.575, 222.000], ["M9", 178.575, 225.000], ["M9", 178.575, 228.000], ["M9", 178.575, 231.000],
  ["M9", 221.433, 219.000], ["M9", 221.433, 222.000], ["M9", 221.433, 225.000], ["M9", 221.433, 228.000], ["M9", 221.433, 231.000], ["M9", 228.576, 219.000], ["M9", 228.576, 222.000], ["M9", 228.576, 225.000], ["M9", 228.576, 228.000], ["M9", 228.576, 231.000],
  ["M9", 271.434, 219.000], ["M9", 271.434, 222.000], ["M9", 271.434, 225.000], ["M9", 271.434, 228.000], ["M9", 271.434, 231.000], ["M9", 278.577, 219.000], ["M9", 278.577, 222.000], ["M9", 278.577, 225.000], ["M9", 278.577, 228.000], ["M9", 278.577, 231.000],
  ["M9", 321.435, 219.000], ["M9", 321.435, 222.000], ["M9", 321.435, 225.000], ["M9", 321.435, 228.000], ["M9", 321.435, 231.000], ["M9", 328.578, 219.000], ["M9", 328.578, 222.000], ["M9", 328.578, 225.000], ["M9", 328.578, 228.000], ["M9", 328.578, 231.000],
  ["M9", 371.436, 219.000], ["M9", 371.436, 222.000], ["M9", 371.436, 225.000], ["M9", 371.436, 228.000], ["M9", 371.436, 231.000], ["M9", 378.579, 219.000], ["M9", 378.579, 222.000], ["M9", 378.579, 225.000], ["M9", 378.579, 228.000], ["M9", 378.579, 231.000],
  ["M9", 421.437, 219.000], ["M9", 421.437, 222.000], ["M9", 421.437, 225.000], ["M9", 421.437, 228.000], ["M9", 421.437, 231.000], ["M9", 428.580, 219.000], ["M9", 428.580, 222.000], ["M9", 428.580, 225.000], ["M9", 428.580, 228.000], ["M9", 428.580, 231.000],
  ["M9", 471.438, 219.000], ["M9", 471.438, 222.000], ["M9", 471.438, 225.000], ["M9", 471.438, 228.000], ["M9", 471.438, 231.000], ["M9", 478.581, 219.000], ["M9", 478.581, 222.000], ["M9", 478.581, 225.000], ["M9", 478.581, 228.000], ["M9", 478.581, 231.000],
  ["M9", 521.439, 219.000], ["M9", 521.439, 222.000], ["M9", 521.439, 225.000], ["M9", 521.439, 228.000], ["M9", 521.439, 231.000], ["M9", 528.582, 219.000], ["M9", 528.582, 222.000], ["M9", 528.582, 225.000], ["M9", 528.582, 228.000], ["M9", 528.582, 231.000],
  ["M9", 571.440, 219.000], ["M9", 571.440, 222.000], ["M9", 571.440, 225.000], ["M9", 571.440, 228.000], ["M9", 571.440, 231.000], ["M9", 578.583, 219.000], ["M9", 578.583, 222.000], ["M9", 578.583, 225.000], ["M9", 578.583, 228.000], ["M9", 578.583, 231.000],
  ["M9", 621.441, 219.000], ["M9", 621.441, 222.000], ["M9", 621.441, 225.000], ["M9", 621.441, 228.000], ["M9", 621.441, 231.000], ["M9", 628.584, 219.000], ["M9", 628.584, 222.000], ["M9", 628.584, 225.000], ["M9", 628.584, 228.000], ["M9", 628.584, 231.000],
  ["M9", 671.442, 219.000], ["M9", 671.442, 222.000], ["M9", 671.442, 225.000], ["M9", 671.442, 228.000], ["M9", 671.442, 231.000], ["M9", 678.585, 219.000], ["M9", 678.585, 222.000], ["M9", 678.585, 225.000], ["M9", 678.585, 228.000], ["M9", 678.585, 231.000],
  ["M9", 721.443, 219.000], ["M9", 721.443, 222.000], ["M9", 721.443, 225.000], ["M9", 721.443, 228.000], ["M9", 721.443, 231.000], ["M9", 728.586, 219.000], ["M9", 728.586, 222.000], ["M9", 728.586, 225.000], ["M9", 728.586, 228.000], ["M9", 728.586, 231.000],
  ["M9", 771.444, 219.000], ["M9", 771.444, 222.000], ["M9", 771.444, 225.000], ["M9", 771.444, 228.000], ["M9", 771.444, 231.000], ["M9", 778.587, 219.000], ["M9", 778.587, 222.000], ["M9", 778.587, 225.000], ["M9", 778.587, 228.000], ["M9", 778.587, 231.000],
  ["M9", 821.445, 219.000], ["M9", 821.445, 222.000], ["M9", 821.445, 225.000], ["M9", 821.445, 228.000], ["M9", 821.445, 231.000], ["M9", 828.588, 219.000], ["M9", 828.588, 222.000], ["M9", 828.588, 225.000], ["M9", 828.588, 228.000], ["M9", 828.588, 231.000],
  ["M9", 871.446, 219.000], ["M9", 871.446, 222.000], ["M9", 871.446, 225.000], ["M9", 871.446, 228.000], ["M9", 871.446, 231.000], ["M9", 878.589, 219.000], ["M9", 878.589, 222.000], ["M9", 878.589, 225.000], ["M9", 878.589, 228.000], ["M9", 878.589, 231.000],
  ["M9", 921.447, 219.000], ["M9", 921.447, 222.000], ["M9", 921.447, 225.000], ["M9", 921.447, 228.000], ["M9", 921.447, 231.000], ["M9", 928.590, 219.000], ["M9", 928.590, 222.000], ["M9", 928.590, 225.000], ["M9", 928.590, 228.000], ["M9", 928.590, 231.000],
  ["M9", 971.448, 219.000], ["M9", 971.448, 222.000], ["M9", 971.448, 225.000], ["M9", 971.448, 228.000], ["M9", 971.448, 231.000], ["M9", 978.591, 219.000], ["M9", 978.591, 222.000], ["M9", 978.591, 225.000], ["M9", 978.591, 228.000], ["M9", 978.591, 231.000],
]
sources.VSS = [
  ["M9", 46.429, 44.000], ["M9", 46.429, 47.000], ["M9", 46.429, 50.000], ["M9", 46.429, 53.000], ["M9", 46.429, 56.000], ["M9", 53.572, 44.000], ["M9", 53.572, 47.000], ["M9", 53.572, 50.000], ["M9", 53.572, 53.000], ["M9", 53.572, 56.000],
  ["M9", 96.430, 44.000], ["M9", 96.430, 47.000], ["M9", 96.430, 50.000], ["M9", 96.430, 53.000], ["M9", 96.430, 56.000], ["M9", 103.573, 44.000], ["M9", 103.573, 47.000], ["M9", 103.573, 50.000], ["M9", 103.573, 53.000], ["M9", 103.573, 56.000],
  ["M9", 146.431, 44.000], ["M9", 146.431, 47.000], ["M9", 146.431, 50.000], ["M9", 146.431, 53.000], ["M9", 146.431, 56.000], ["M9", 153.574, 44.000], ["M9", 153.574, 47.000], ["M9", 153.574, 50.000], ["M9", 153.574, 53.000], ["M9", 153.574, 56.000],
  ["M9", 196.432, 44.000], ["M9", 196.432, 47.000], ["M9", 196.432, 50.000], ["M9", 196.432, 53.000], ["M9", 196.432, 56.000], ["M9", 203.575, 44.000], ["M9", 203.575, 47.000], ["M9", 203.575, 50.000], ["M9", 203.575, 53.000], ["M9", 203.575, 56.000],
  ["M9", 246.433, 44.000], ["M9", 246.433, 47.000], ["M9", 246.433, 50.000], ["M9", 246.433, 53.000], ["M9", 246.433, 56.000], ["M9", 253.576, 44.000], ["M9", 253.576, 47.000], ["M9", 253.576, 50.000], ["M9", 253.576, 53.000], ["M9", 253.576, 56.000],
  ["M9", 296.434, 44.000], ["M9", 296.434, 47.000], ["M9", 296.434, 50.000], ["M9", 296.434, 53.000], ["M9", 296.434, 56.000], ["M9", 303.577, 44.000], ["M9", 303.577, 47.000], ["M9", 303.577, 50.000], ["M9", 303.577, 53.000], ["M9", 303.577, 56.000],
  ["M9", 346.435, 44.000], ["M9", 346.435, 47.000], ["M9", 346.435, 50.000], ["M9", 346.435, 53.000], ["M9", 346.435, 56.000], ["M9", 353.578, 44.000], ["M9", 353.578, 47.000], ["M9", 353.578, 50.000], ["M9", 353.578, 53.000], ["M9", 353.578, 56.000],
  ["M9", 396.436, 44.000], ["M9", 396.436, 47.000], ["M9", 396.436, 50.000], ["M9", 396.436, 53.000], ["M9", 396.436, 56.000], ["M9", 403.579, 44.000], ["M9", 403.579, 47.000], ["M9", 403.579, 50.000], ["M9", 403.579, 53.000], ["M9", 403.579, 56.000],
  ["M9", 446.437, 44.000], ["M9", 446.437, 47.000], ["M9", 446.437, 50.000], ["M9", 446.437, 53.000], ["M9", 446.437, 56.000], ["M9", 453.580, 44.000], ["M9", 453.580, 47.000], ["M9", 453.580, 50.000], ["M9", 453.580, 53.000], ["M9", 453.580, 56.000],
  ["M9", 496.438, 44.000], ["M9", 496.438, 47.000], ["M9", 496.438, 50.000], ["M9", 496.438, 53.000], ["M9", 496.438, 56.000], ["M9", 503.581, 44.000], ["M9", 503.581, 47.000], ["M9", 503.581, 50.000], ["M9", 503.581, 53.000], ["M9", 503.581, 56.000],
  ["M9", 546.439, 44.000], ["M9", 546.439, 47.000], ["M9", 546.439, 50.000], ["M9", 546.439, 53.000], ["M9", 546.439, 56.000], ["M9", 553.582, 44.000], ["M9", 553.582, 47.000], ["M9", 553.582, 50.000], ["M9", 553.582, 53.000], ["M9", 553.582, 56.000],
  ["M9", 596.440, 44.000], ["M9", 596.440, 47.000], ["M9", 596.440, 50.000], ["M9", 596.440, 53.000], ["M9", 596.440, 56.000], ["M9", 603.583, 44.000], ["M9", 603.583, 47.000], ["M9", 603.583, 50.000], ["M9", 603.583, 53.000], ["M9", 603.583, 56.000],
  ["M9", 646.441, 44.000], ["M9", 646.441, 47.000], ["M9", 646.441, 50.000], ["M9", 646.441, 53.000], ["M9", 646.441, 56.000], ["M9", 653.584, 44.000], ["M9", 653.584, 47.000], ["M9", 653.584, 50.000], ["M9", 653.584, 53.000], ["M9", 653.584, 56.000],
  ["M9", 696.442, 44.000], ["M9", 696.442, 47.000], ["M9", 696.442, 50.000], ["M9", 696.442, 53.000], ["M9", 696.442, 56.000], ["M9", 703.585, 44.000], ["M9", 703.585, 47.000], ["M9", 703.585, 50.000], ["M9", 703.585, 53.000], ["M9", 703.585, 56.000],
  ["M9", 746.443, 44.000], ["M9", 746.443, 47.000], ["M9", 746.443, 50.000], ["M9", 746.443, 53.000], ["M9", 746.443, 56.000], ["M9", 753.586, 44.000], ["M9", 753.586, 47.000], ["M9", 753.586, 50.000], ["M9", 753.586, 53.000], ["M9", 753.586, 56.000],
  ["M9", 796.444, 44.000], ["M9", 796.444, 47.000], ["M9", 796.444, 50.000], ["M9", 796.444, 53.000], ["M9", 796.444, 56.000], ["M9", 803.587, 44.000], ["M9", 803.587, 47.000], ["M9", 803.587, 50.000], ["M9", 803.587, 53.000], ["M9", 803.587, 56.000],
  ["M9", 846.445, 44.000], ["M9", 846.445, 47.000], ["M9", 846.445, 50.000], ["M9", 846.445, 53.000], ["M9", 846.445, 56.000], ["M9", 853.588, 44.000], ["M9", 853.588, 47.000], ["M9", 853.588, 50.000], ["M9", 853.588, 53.000], ["M9", 853.588, 56.000],
  ["M9", 896.446, 44.000], ["M9", 896.446, 47.000], ["M9", 896.446, 50.000], ["M9", 896.446, 53.000], ["M9", 896.446, 56.000], ["M9", 903.589, 44.000], ["M9", 903.589, 47.000], ["M9", 903.589, 50.000], ["M9", 903.589, 53.000], ["M9", 903.589, 56.000],
  ["M9", 946.447, 44.000], ["M9", 946.447, 47.000], ["M9", 946.447, 50.000], ["M9", 946.447, 53.000], ["M9", 946.447, 56.000], ["M9", 953.590, 44.000], ["M9", 953.590, 47.000], ["M9", 953.590, 50.000], ["M9", 953.590, 53.000], ["M9", 953.590, 56.000],
  ["M9", 46.429, 94.000], ["M9", 46.429, 97.000], ["M9", 46.429, 100.000], ["M9", 46.429, 103.000], ["M9", 46.429, 106.000], ["M9", 53.572, 94.000], ["M9", 53.572, 97.000], ["M9", 53.572, 100.000], ["M9", 53.572, 103.000], ["M9", 53.572, 106.000],
  ["M9", 96.430, 94.000], ["M9", 96.430, 97.000], ["M9", 96.430, 100.000], ["M9", 96.430, 103.000], ["M9", 96.430, 106.000], ["M9", 103.573, 94.000], ["M9", 103.573, 97.000], ["M9", 103.573, 100.000], ["M9", 103.573, 103.000], ["M9", 103.573, 106.000],
  ["M9", 146.431, 94.000], ["M9", 146.431, 97.000], ["M9", 146.431, 100.000], ["M9", 146.431, 103.000], ["M9", 146.431, 106.000], ["M9", 153.574, 94.000], ["M9", 153.574, 97.000], ["M9", 153.574, 100.000], ["M9", 153.574, 103.000], ["M9", 153.574, 106.000],
  ["M9", 196.432, 94.000], ["M9", 196.432, 97.000], ["M9", 196.432, 100.000], ["M9", 196.432, 103.000], ["M9", 196.432, 106.000], ["M9", 203.575, 94.000], ["M9", 203.575, 97.000], ["M9", 203.575, 100.000], ["M9", 203.575, 103.000], ["M9", 203.575, 106.000],
  ["M9", 246.433, 94.000], ["M9", 246.433, 97.000], ["M9", 246.433, 100.000], ["M9", 246.433, 103.000], ["M9", 246.433, 106.000], ["M9", 253.576, 94.000], ["M9", 253.576, 97.000], ["M9", 253.576, 100.000], ["M9", 253.576, 103.000], ["M9", 253.576, 106.000],
  ["M9", 296.434, 94.000], ["M9", 296.434, 97.000], ["M9", 296.434, 100.000], ["M9", 296.434, 103.000], ["M9", 296.434, 106.000], ["M9", 303.577, 94.000], ["M9", 303.577, 97.000], ["M9", 303.577, 100.000], ["M9", 303.577, 103.000], ["M9", 303.577, 106.000],
  ["M9", 346.435, 94.000], ["M9", 346.435, 97.000], ["M9", 346.435, 100.000], ["M9", 346.435, 103.000], ["M9", 346.435, 106.000], ["M9", 353.578, 94.000], ["M9", 353.578, 97.000], ["M9", 353.578, 100.000], ["M9", 353.578, 103.000], ["M9", 353.578, 106.000],
  ["M9", 396.436, 94.000], ["M9", 396.436, 97.000], ["M9", 396.436, 100.000], ["M9", 396.436, 103.000], ["M9", 396.436, 106.000], ["M9", 403.579, 94.000], ["M9", 403.579, 97.000], ["M9", 403.579, 100.000], ["M9", 403.579, 103.000], ["M9", 403.579, 106.000],
  ["M9", 446.437, 94.000], ["M9", 446.437, 97.000], ["M9", 446.437, 100.000], ["M9", 446.437, 103.000], ["M9", 446.437, 106.000], ["M9", 453.580, 94.000], ["M9", 453.580, 97.000], ["M9", 453.580, 100.000], ["M9", 453.580, 103.000], ["M9", 453.580, 106.000],
  ["M9", 496.438, 94.000], ["M9", 496.438, 97.000], ["M9", 496.438, 100.000], ["M9", 496.438, 103.000], ["M9", 496.438, 106.000], ["M9", 503.581, 94.000], ["M9", 503.581, 97.000], ["M9", 503.581, 100.000], ["M9", 503.581, 103.000], ["M9", 503.581, 106.000],
  ["M9", 546.439, 94.000], ["M9", 546.439, 97.000], ["M9", 546.439, 100.000], ["M9", 546.439, 103.000], ["M9", 546.439, 106.000], ["M9", 553.582, 94.000], ["M9", 553.582, 97.000], ["M9", 553.582, 100.000], ["M9", 553.582, 103.000], ["M9", 553.582, 106.000],
  ["M9", 596.440, 94.000], ["M9", 596.440, 97.000], ["M9", 596.440, 100.000], ["M9", 596.440, 103.000], ["M9", 596.440, 106.000], ["M9", 603.583, 94.000], ["M9", 603.583, 97.000], ["M9", 603.583, 100.000], ["M9", 603.583, 103.000], ["M9", 603.583, 106.000],
  ["M9", 646.441, 94.000], ["M9", 646.441, 97.000], ["M9", 646.441, 100.000], ["M9", 646.441, 103.000], ["M9", 646.441, 106.000], ["M9", 653.584, 94.000], ["M9", 653.584, 97.000], ["M9", 653.584, 100.000], ["M9", 653.584, 103.000], ["M9", 653.584, 106.000],
  ["M9", 696.442, 94.000], ["M9", 696.442, 97.000], ["M9", 696.442, 100.000], ["M9", 696.442, 103.000], ["M9", 696.442, 106.000], ["M9", 703.585, 94.000], ["M9", 703.585, 97.000], ["M9", 703.585, 100.000], ["M9", 703.585, 103.000], ["M9", 703.585, 106.000],
  ["M9", 746.443, 94.000], ["M9", 746.443, 97.000], ["M9", 746.443, 100.000], ["M9", 746.443, 103.000], ["M9", 746.443, 106.000], ["M9", 753.586, 94.000], ["M9", 753.586, 97.000], ["M9", 753.586, 100.000], ["M9", 753.586, 103.000], ["M9", 753.586, 106.000],
  ["M9", 796.444, 94.000], ["M9", 796.444, 97.000], ["M9", 796.444, 100.000], ["M9", 796.444, 103.000], ["M9", 796.444, 106.000], ["M9", 803.587, 94.000], ["M9", 803.587, 97.000], ["M9", 803.587, 100.000], ["M9", 803.587, 103.000], ["M9", 803.587, 106.000],
  ["M9", 846.445, 94.000], ["M9", 846.445, 97.000], ["M9", 846.445, 100.000], ["M9", 846.445, 103.000], ["M9", 846.445, 106.000], ["M9", 853.588, 94.000], ["M9", 853.588, 97.000], ["M9", 853.588, 100.000], ["M9", 853.588, 103.000], ["M9", 853.588, 106.000],
  ["M9", 896.446, 94.000], ["M9", 896.446, 97.000], ["M9", 896.446, 100.000], ["M9", 896.446, 103.000], ["M9", 896.446, 106.000], ["M9", 903.589, 94.000], ["M9", 903.589, 97.000], ["M9", 903.589, 100.000], ["M9", 903.589, 103.000], ["M9", 903.589, 106.000],
  ["M9", 946.447, 94.000], ["M9", 946.447, 97.000], ["M9", 946.447, 100.000], ["M9", 946.447, 103.000], ["M9", 946.447, 106.000], ["M9", 953.590, 94.000], ["M9", 953.590, 97.000], ["M9", 953.590, 100.000], ["M9", 953.590, 103.000], ["M9", 953.590, 106.000],
  ["M9", 46.429, 144.000], ["M9", 46.429, 147.000], ["M9", 46.429, 150.000], ["M9", 46.429, 153.000], ["M9", 46.429, 156.000], ["M9", 53.572, 144.000], ["M9", 53.572, 147.000], ["M9", 53.572, 150.000], ["M9", 53.572, 153.000], ["M9", 53.572, 156.000],
  ["M9", 96.430, 144.000], ["M9", 96.430, 147.000], ["M9", 96.430, 150.000], ["M9", 96.430, 153.000], ["M9", 96.430, 156.000], ["M9", 103.573, 144.000], ["M9", 103.573, 147.000], ["M9", 103.573, 150.000], ["M9", 103.573, 153.000], ["M9", 103.573, 156.000],
  ["M9", 146.431, 144.000], ["M9", 146.431, 147.000], ["M9", 146.431, 150.000], ["M9", 146.431, 153.000], ["M9", 146.431, 156.000], ["M9", 153.574, 144.000], ["M9", 153.574, 147.000], ["M9", 153.574, 150.000], ["M9", 153.574, 153.000], ["M9", 153.574, 156.000],
  ["M9", 196.432, 144.000], ["M9", 196.432, 147.000], ["M9", 196.432, 150.000], ["M9", 196.432, 153.000], ["M9", 196.432, 156.000], ["M9", 203.575, 144.000], ["M9", 203.575, 147.000], ["M9", 203.575, 150.000], ["M9", 203.575, 153.000], ["M9", 203.575, 156.000],
  ["M9", 246.433, 144.000], ["M9", 246.433, 147.000], ["M9", 246.433, 150.000], ["M9", 246.433, 153.000], ["M9", 246.433, 156.000], ["M9", 253.576, 144.000], ["M9", 253.576, 147.000], ["M9", 253.576, 150.000], ["M9", 253.576, 153.000], ["M9", 253.576, 156.000],
  ["M9", 296.434, 144.000], ["M9", 296.434, 147.000], ["M9", 296.434, 150.000], ["M9", 296.434, 153.000], ["M9", 296.434, 156.000], ["M9", 303.577, 144.000], ["M9", 303.577, 147.000], ["M9", 303.577, 150.000], ["M9", 303.577, 153.000], ["M9", 303.577, 156.000],
  ["M9", 346.435, 144.000], ["M9", 346.435, 147.000], ["M9", 346.435, 150.000], ["M9", 346.435, 153.000], ["M9", 346.435, 156.000], ["M9", 353.578, 144.000], ["M9", 353.578, 147.000], ["M9", 353.578, 150.000], ["M9", 353.578, 153.000], ["M9", 353.578, 156.000],
  ["M9", 396.436, 144.000], ["M9", 396.436, 147.000], ["M9", 396.436, 150.000], ["M9", 396.436, 153.000], ["M9", 396.436, 156.000], ["M9", 403.579, 144.000], ["M9", 403.579, 147.000], ["M9", 403.579, 150.000], ["M9", 403.579, 153.000], ["M9", 403.579, 156.000],
  ["M9", 446.437, 144.000], ["M9", 446.437, 147.000], ["M9", 446.437, 150.000], ["M9", 446.437, 153.000], ["M9", 446.437, 156.000], ["M9", 453.580, 144.000], ["M9", 453.580, 147.000], ["M9", 453.580, 150.000], ["M9", 453.580, 153.000], ["M9", 453.580, 156.000],
  ["M9", 496.438, 144.000], ["M9", 496.438, 147.000], ["M9", 496.438, 150.000], ["M9", 496.438, 153.000], ["M9", 496.438, 156.000], ["M9", 503.581, 144.000], ["M9", 503.581, 147.000], ["M9", 503.581, 150.000], ["M9", 503.581, 153.000], ["M9", 503.581, 156.000],
  ["M9", 546.439, 144.000], ["M9", 546.439, 147.000], ["M9", 546.439, 150.000], ["M9", 546.439, 153.000], ["M9", 546.439, 156.000], ["M9", 553.582, 144.000], ["M9", 553.582, 147.000], ["M9", 553.582, 150.000], ["M9", 553.582, 153.000], ["M9", 553.582, 156.000],
  ["M9", 596.440, 144.000], ["M9", 596.440, 147.000], ["M9", 596.440, 150.000], ["M9", 596.440, 153.000], ["M9", 596.440, 156.000], ["M9", 603.583, 144.000], ["M9", 603.583, 147.000], ["M9", 603.583, 150.000], ["M9", 603.583, 153.000], ["M9", 603.583, 156.000],
  ["M9", 646.441, 144.000], ["M9", 646.441, 147.000], ["M9", 646.441, 150.000], ["M9", 646.441, 153.000], ["M9", 646.441, 156.000], ["M9", 653.584, 144.000], ["M9", 653.584, 147.000], ["M9", 653.584, 150.000], ["M9", 653.584, 153.000], ["M9", 653.584, 156.000],
  ["M9", 696.442, 144.000], ["M9", 696.442, 147.000], ["M9", 696.442, 150.000], ["M9", 696.442, 153.000], ["M9", 696.442, 156.000], ["M9", 703.585, 144.000], ["M9", 703.585, 147.000], ["M9", 703.585, 150.000], ["M9", 703.585, 153.000], ["M9", 703.585, 156.000],
  ["M9", 746.443, 144.000], ["M9", 746.443, 147.000], ["M9", 746.443, 150.000], ["M9", 746.443, 153.000], ["M9", 746.443, 156.000], ["M9", 753.586, 144.000], ["M9", 753.586, 147.000], ["M9", 753.586, 150.000], ["M9", 753.586, 153.000], ["M9", 753.586, 156.000],
  ["M9", 796.444, 144.000], ["M9", 796.444, 147.000], ["M9", 796.444, 150.000], ["M9", 796.444, 153.000], ["M9", 796.444, 156.000], ["M9", 803.587, 144.000], ["M9", 803.587, 147.000], ["M9", 803.587, 150.000], ["M9", 803.587, 153.000], ["M9", 803.587, 156.000],
  ["M9", 846.445, 144.000], ["M9", 846.445, 147.000], ["M9", 846.445, 150.000], ["M9", 846.445, 153.000], ["M9", 846.445, 156.000], ["M9", 853.588, 144.000], ["M9", 853.588, 147.000], ["M9", 853.588, 150.000], ["M9", 853.588, 153.000], ["M9", 853.588, 156.000],
  ["M9", 896.446, 144.000], ["M9", 896.446, 147.000], ["M9", 896.446, 150.000], ["M9", 896.446, 153.000], ["M9", 896.446, 156.000], ["M9", 903.589, 144.000], ["M9", 903.589, 147.000], ["M9", 903.589, 150.000], ["M9", 903.589, 153.000], ["M9", 903.589, 156.000],
  ["M9", 946.447, 144.000], ["M9", 946.447, 147.000], ["M9", 946.447, 150.000], ["M9", 946.447, 153.000], ["M9", 946.447, 156.000], ["M9", 953.590, 144.000], ["M9", 953.590, 147.000], ["M9", 953.590, 150.000], ["M9", 953.590, 153.000], ["M9", 953.590, 156.000],
  ["M9", 46.429, 194.000], ["M9", 46.429, 197.000], ["M9", 46.429, 200.000], ["M9", 46.429, 203.000], ["M9", 46.429, 206.000], ["M9", 53.572, 194.000], ["M9", 53.572, 197.000], ["M9", 53.572, 200.000], ["M9", 53.572, 203.000], ["M9", 53.572, 206.000],
  ["M9", 96.430, 194.000], ["M9", 96.430, 197.000], ["M9", 96.430, 200.000], ["M9", 96.430, 203.000], ["M9", 96.430, 206.000], ["M9", 103.573, 194.000], ["M9", 103.573, 197.000], ["M9", 103.573, 200.000], ["M9", 103.573, 203.000], ["M9", 103.573, 206.000],
  ["M9", 146.431, 194.000], ["M9", 146.431, 197.000], ["M9", 146.431, 200.000], ["M9", 146.431, 203.000], ["M9", 146.431, 206.000], ["M9", 153.574, 194.000], ["M9", 153.574, 197.000], ["M9", 153.574, 200.000], ["M9", 153.574, 203.000], ["M9", 153.574, 206.000],
  ["M9", 196.432, 194.000], ["M9", 196.432, 197.000], ["M9", 196.432, 200.000], ["M9", 196.432, 203.000], ["M9", 196.432, 206.000], ["M9", 203.575, 194.000], ["M9", 203.575, 197.000], ["M9", 203.575, 200.000], ["M9", 203.575, 203.000], ["M9", 203.575, 206.000],
  ["M9", 246.433, 194.000], ["M9", 246.433, 197.000], ["M9", 246.433, 200.000], ["M9", 246.433, 203.000], ["M9", 246.433, 206.000], ["M9", 253.576, 194.000], ["M9", 253.576, 197.000], ["M9", 253.576, 200.000], ["M9", 253.576, 203.000], ["M9", 253.576, 206.000],
  ["M9", 296.434, 194.000], ["M9", 296.434, 197.000], ["M9", 296.434, 200.000], ["M9", 296.434, 203.000], ["M9", 296.434, 206.000], ["M9", 303.577, 194.000], ["M9", 303.577, 197.000], ["M9", 303.577, 200.000], ["M9", 303.577, 203.000], ["M9", 303.577, 206.000],
  ["M9", 346.435, 194.000], ["M9", 346.435, 197.000], ["M9", 346.435, 200.000], ["M9", 346.435, 203.000], ["M9", 346.435, 206.000], ["M9", 353.578, 194.000], ["M9", 353.578, 197.000], ["M9", 353.578, 200.000], ["M9", 353.578, 203.000], ["M9", 353.578, 206.000],
  ["M9", 396.436, 194.000], ["M9", 396.436, 197.000], ["M9", 396.436, 200.000], ["M9", 396.436, 203.000], ["M9", 396.436, 206.000], ["M9", 403.579, 194.000], ["M9", 403.579, 197.000], ["M9", 403.579, 200.000], ["M9", 403.579, 203.000], ["M9", 403.579, 206.000],
  ["M9", 446.437, 194.000], ["M9", 446.437, 197.000], ["M9", 446.437, 200.000], ["M9", 446.437, 203.000], ["M9", 446.437, 206.000], ["M9", 453.580, 194.000], ["M9", 453.580, 197.000], ["M9", 453.580, 200.000], ["M9", 453.580, 203.000], ["M9", 453.580, 206.000],
  ["M9", 496.438, 194.000], ["M9", 496.438, 197.000], ["M9", 496.438, 200.000], ["M9", 496.438, 203.000], ["M9", 496.438, 206.000], ["M9", 503.581, 194.000], ["M9", 503.581, 197.000], ["M9", 503.581, 200.000], ["M9", 503.581, 203.000], ["M9", 503.581, 206.000],
  ["M9", 546.439, 194.000], ["M9", 546.439, 197.000], ["M9", 546.439, 200.000], ["M9", 546.439, 203.000], ["M9", 546.439, 206.000], ["M9", 553.582, 194.000], ["M9", 553.582, 197.000], ["M9", 553.582, 200.000], ["M9", 553.582, 203.000], ["M9", 553.582, 206.000],
  ["M9", 596.440, 194.000], ["M9", 596.440, 197.000], ["M9", 596.440, 200.000], ["M9", 596.440, 203.000], ["M9", 596.440, 206.000], ["M9", 603.583, 194.000], ["M9", 603.583, 197.000], ["M9", 603.583, 200.000], ["M9", 603.583, 203.000], ["M9", 603.583, 206.000],
  ["M9", 646.441, 194.000], ["M9", 646.441, 197.000], ["M9", 646.441, 200.000], ["M9", 646.441, 203.000], ["M9", 646.441, 206.000], ["M9", 653.584, 194.000], ["M9", 653.584, 197.000], ["M9", 653.584, 200.000], ["M9", 653.584, 203.000], ["M9", 653.584, 206.000],
  ["M9", 696.442, 194.000], ["M9", 696.442, 197.000], ["M9", 696.442, 200.000], ["M9", 696.442, 203.000], ["M9", 696.442, 206.000], ["M9", 703.585, 194.000], ["M9", 703.585, 197.000], ["M9", 703.585, 200.000], ["M9", 703.585, 203.000], ["M9", 703.585, 206.000],
  ["M9", 746.443, 194.000], ["M9", 746.443, 197.000], ["M9", 746.443, 200.000], ["M9", 746.443, 203.000], ["M9", 746.443, 206.000], ["M9", 753.586, 194.000], ["M9", 753.586, 197.000], ["M9", 753.586, 200.000], ["M9", 753.586, 203.000], ["M9", 753.586, 206.000],
  ["M9", 796.444, 194.000], ["M9", 796.444, 197.000], ["M9", 796.444, 200.000], ["M9", 796.444, 203.000], ["M9", 796.444, 206.000], ["M9", 803.587, 194.000], ["M9", 803.587, 197.000], ["M9", 803.587, 200.000], ["M9", 803.587, 203.000], ["M9", 803.587, 206.000],
  ["M9", 846.445, 194.000], ["M9", 846.445, 197.000], ["M9", 846.445, 200.000], ["M9", 846.445, 203.000], ["M9", 846.445, 206.000], ["M9", 853.588, 194.000], ["M9", 853.588, 197.000], ["M9", 853.588, 200.000], ["M9", 853.588, 203.000], ["M9", 853.588, 206.000],
  ["M9", 896.446, 194.000], ["M9", 896.446, 197.000], ["M9", 896.446, 200.000], ["M9", 896.446, 203.000], ["M9", 896.446, 206.000], ["M9", 903.589, 194.000], ["M9", 903.589, 197.000], ["M9", 903.589, 200.000], ["M9", 903.589, 203.000], ["M9", 903.589, 206.000],
  ["M9", 946.447, 194.000], ["M9", 946.447, 197.000], ["M9", 946.447, 200.000], ["M9", 946.447, 203.000], ["M9", 946.447, 206.000], ["M9", 953.590, 194.000], ["M9", 953.590, 197.000], ["M9", 953.590, 200.000], ["M9", 953.590, 203.000], ["M9", 953.590, 206.000],
]
