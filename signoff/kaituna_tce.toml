include = "signoff/kaituna_tce.limits.toml"
design = "design.json"

[files]
synth = "build/kaituna_tce/1_synth.v"
odb = "build/kaituna_tce/final.odb"
gds = "build/kaituna_tce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched at placement and restitched after the clock tree, so the synthesized netlist has neither the scan muxes nor the chain outputs"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_awburst", "m_axi_arsize", "m_axi_awsize", "m_axi_arcache", "m_axi_awcache", "m_axi_arprot", "m_axi_awprot"]
reason = "every burst is INCR with 32-byte beats, AxCACHE 0011 and AxPROT 000, as the interface specification fixes them"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_wlast"]
reason = "every write is a single beat, so the write burst length is zero and every write beat is the last"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arid[2]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "every burst starts on a 32-byte sector, a read burst carries at most the eight sectors of one tile, a read ID is the pipe number or 8 for a metadata fill and a write ID is 0 or 1, so these bits never rise and the address skid buffers do not carry them"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hburst", "hprot", "htrans[0]"]
reason = "the registers take word accesses only, and the AHB-Lite subordinate needs neither the burst type, the protection attributes nor the difference between NONSEQ and SEQ"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the read controller counts the beats of every burst against the arlen that it issued, so it needs no rlast"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hrst_h.u_first", "u_hrst_h.u_second", "u_hrst_m.u_first", "u_hrst_m.u_second"]
reason = "asserted asynchronously and released through the reset synchronizers of both domains"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["hreadyout", "hresp", "u_ahb_regs.access_*"]
reason = "the AHB transfer state (hreadyout, hresp and the captured address phase) takes hresetn straight from the port as a synchronous reset, because only the port shows at the sampling edge whether an address phase came before or after the release. hresetn must be released synchronously to hclk, as AMBA AHB requires of HRESETn. An assertion close to an hclk edge is certain at the next edge, and an address phase held over that edge cannot execute while the synchronized reset is asserted."

[[crossing]]
scheme = "reset"
from = ["mresetn"]
to = ["g_mrst[*].u_sync.u_first", "g_mrst[*].u_sync.u_second", "u_mrst_h.u_first", "u_mrst_h.u_second", "u_mrst_m.u_first", "u_mrst_m.u_second"]
reason = "asserted asynchronously and released through the reset synchronizers of both domains and of each mclk unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_queue.cpl_rd_gray", "u_desc_queue.cpl_wr_gray", "u_desc_queue.desc_rd_gray", "u_desc_queue.desc_wr_gray"]
reason = "Gray-coded write and read pointers of the descriptor and completion queues, each bit registered in its own domain and read through a two-flop synchronizer of the other. The top Gray bit equals the top binary bit, but synthesis keeps both registers, so every first stage is fed by a Gray register."

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_queue.h_clear_q", "u_desc_queue.m_clear_q"]
reason = "registered queue clears, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["m_busy_q", "m_draining_q"]
to = ["u_busy_sync.stage1", "u_drain_sync.stage1"]
reason = "walker status, registered in mclk, for the status register, into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_desc_queue.desc_mem"]
reason = "descriptor queue words, read in mclk only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_desc_queue.cpl_mem"]
reason = "completion queue words, read in hclk only behind the synchronized write pointer"
