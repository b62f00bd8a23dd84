# settings that the A0, B0 and speed grade 1000 configurations share: the
# banks, the allowed findings, the crossings, the inserted scan ports and power

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[allow]]
what = "constant_output"
names = [
  "dsp_uop[32]", "dsp_uop[33]", "dsp_uop[34]", "dsp_uop[88]", "dsp_uop[89]", "dsp_uop[90]",
  "dsp_uop[144]", "dsp_uop[145]", "dsp_uop[146]", "dsp_uop[200]", "dsp_uop[201]", "dsp_uop[202]",
  "dsp_uop[256]", "dsp_uop[257]", "dsp_uop[258]", "dsp_uop[312]", "dsp_uop[313]", "dsp_uop[314]",
  "dsp_uop[368]", "dsp_uop[369]", "dsp_uop[370]", "dsp_uop[424]", "dsp_uop[425]", "dsp_uop[426]",
]
reason = "the low three bits of a micro-op's record index are its lane number, which the specification fixes per lane"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only the upper bit of htrans is decoded"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register has a writable field above bit 13"

# resets
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb.parked"]
modes = ["func"]
reason = "asynchronous clear of the AHB-Lite parked flag, released without a synchronizer because the master drives IDLE while hresetn is low, so the flag's input is low at the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
to = ["u_rst_sync.meta", "u_hrst_sync.meta"]
modes = ["func"]
reason = "asynchronous reset pins into the two-flop synchronizer of their own domain, whose outputs reset the logic"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
to = ["u_rst_sync.meta", "u_hrst_sync.meta", "u_ahb.parked"]
modes = ["shift"]
reason = "in shift the second stage of each reset synchronizer takes its scan input, so the first stage, a plain flop outside the chains, leads nowhere; hresetn also clears the AHB-Lite parked flag asynchronously, as in func"

# request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req_hclk"]
reason = "request level of the register crossing, into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack_clk"]
reason = "acknowledge level of the register crossing, into the hclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.q"]
reason = "synchronized core reset, watched by the hclk side to end core accesses with ERROR"

# held words
[[crossing]]
scheme = "qualified"
from = ["u_cdc.addr_hold", "u_cdc.write_hold", "u_cdc.wdata_hold"]
reason = "request words, held while the request is high and taken by the clk side on its synchronized rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rdata_hold"]
reason = "read word, held while the acknowledge is high and taken by the slave on its synchronized rising edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, and the RTL ties the scan outputs low"

[power]
mode = "func"
