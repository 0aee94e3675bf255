# Sign-off settings that revisions A0 and A1 share: macros, modes, scan,
# registers that synthesis recodes, clock-domain crossings, and fixed ports.
# Each revision's file includes this one and names its own design and files.

# SRAM macros: the kit's views, our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# Registers that synthesis does not keep one for one
# The two checkpoint RAM address registers always hold the same value, so
# synthesis keeps one of them, and it recodes the walk state and the index of
# the fill tracker being allocated as state machines. Without this entry the
# comparison leaves those registers unpaired, and 2,459 registers that they
# feed read as different (run 010's netlist after global routing).
[[retimed]]
registers = ["u_iterator.checkpoint_low_address", "u_iterator.walk_state", "u_miss.fill_new_id"]
reason = "synthesis merges checkpoint_low_address into checkpoint_high_address and recodes walk_state and fill_new_id"

# Clock-domain crossings
# The ring node and the core registers meet in a four-phase handshake. Request and
# acknowledge pass through acc_sync, and the request and answer words are held stable
# from before the request rises until after the acknowledge falls.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through acc_sync in each domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_registers.acknowledge"]
reason = "the handshake's request and acknowledge, each through a two-flop acc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data"]
to = ["u_registers.access_write", "u_registers.access_address", "u_registers.access_data"]
reason = "the request word is held from before the request rises until the acknowledge falls, and the core loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_data", "u_registers.response_error"]
to = ["u_ring.answer_data", "u_ring.answer_error"]
reason = "the answer is held from before the acknowledge rises until the request falls, and the ring node loads it on the synchronised acknowledge"

# Ports that the specification fixes
[[allow]]
what = "constant_output"
names = [
  "cpl_data[15]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]",
  "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]",
  "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]",
  "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]",
  "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]",
  "cpl_data[62]", "cpl_data[63]",
]
reason = "reserved bits of the completion record, 0 by the specification"

[[allow]]
what = "constant_output"
names = [
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arburst", "m_axi_arcache",
  "m_axi_arlen", "m_axi_arprot", "m_axi_arsize", "m_axi_arid[3]", "m_axi_awaddr[0]",
  "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_awaddr[5]", "m_axi_awburst", "m_axi_awcache", "m_axi_awlen", "m_axi_awprot",
  "m_axi_awsize", "m_axi_awid[3]",
]
reason = "every burst reads or writes one line: two beats of 32 bytes (INCR), line-aligned, normal non-cacheable access, IDs 0 to 7"

[[allow]]
what = "unread_input"
names = [
  "in_hdr[20]", "in_hdr[21]", "in_hdr[22]", "in_hdr[23]", "in_hdr[24]", "in_hdr[25]",
  "in_hdr[26]", "in_hdr[27]", "in_hdr[28]", "in_hdr[29]", "in_hdr[30]", "in_hdr[31]",
  "in_hdr[32]", "in_hdr[33]", "in_hdr[34]", "in_hdr[35]", "in_hdr[36]", "in_hdr[37]",
  "in_hdr[38]", "in_hdr[39]", "in_hdr[40]", "in_hdr[41]", "in_hdr[42]", "in_hdr[43]",
  "in_hdr[44]", "in_hdr[45]", "in_hdr[46]", "in_hdr[47]", "in_hdr[48]", "in_hdr[49]",
  "in_hdr[50]", "in_hdr[51]", "in_hdr[52]", "in_hdr[53]", "in_hdr[54]", "in_hdr[55]",
  "in_hdr[56]", "in_hdr[57]", "in_hdr[58]", "in_hdr[59]", "in_hdr[60]", "in_hdr[61]",
  "in_hdr[62]", "in_hdr[63]",
]
reason = "reserved header bits, which the specification leaves free"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]", "m_axi_rlast"]
reason = "SLVERR and DECERR are taken alike by RRESP[1] and BRESP[1], and a fill counts its two beats itself"
