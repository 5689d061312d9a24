[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sf_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after synthesis and stitched by location after placement"

# unused port bits
[[allow]]
what = "constant_output"
names = ["prb_tx_data[33]", "prb_tx_data[34]", "prb_tx_data[35]", "prb_tx_data[36]", "prb_tx_data[37]", "prb_tx_data[38]", "prb_tx_data[39]", "prb_tx_data[40]", "prb_tx_data[41]", "prb_tx_data[42]", "prb_tx_data[43]", "prb_tx_data[44]", "prb_tx_data[45]", "prb_tx_data[46]", "prb_tx_data[47]", "prb_tx_data[48]"]
reason = "the probe flit's reserved field, bits 48 to 33, is driven zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register is wider than 17 bits, so bits 31 to 17 of a write are dropped"

# port budgets in shift
# The functional ports keep their budgets against the 10 ns shift clock, so that no port is unconstrained there.
[[timing.port]]
name = "hn_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "prb_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by sf_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_req_level", "u_regs.core_ack_level"]
reason = "register port handshake levels, each synchronized by sf_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.cfg_fwd_write", "u_cfg_port.cfg_fwd_addr", "u_cfg_port.cfg_fwd_wdata"]
reason = "request fields held from before cfg_req_level rises until the acknowledgment returns, captured in clk_core under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data held from before core_ack_level rises until the next access, captured in clk_cfg under the synchronized acknowledgment"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "strap tied at the slice's place in the SoC, constant while any clock runs"

# IR drop at the bump sites
[power]
macro_mw.fakeram_256x128 = 2.5
sources.VDD = [
    ["M7", 15.760, 20.000],
    ["M7", 16.528, 20.000],
    ["M7", 17.296, 20.000],
    ["M7", 18.064, 20.000],
    ["M7", 18.832, 20.000],
    ["M7", 19.600, 20.000],
    ["M7", 15.760, 100.000],
    ["M7", 16.528, 100.000],
    ["M7", 17.296, 100.000],
    ["M7", 18.064, 100.000],
    ["M7", 18.832, 100.000],
    ["M7", 19.600, 100.000],
    ["M7", 55.760, 60.000],
    ["M7", 56.528, 60.000],
    ["M7", 57.296, 60.000],
    ["M7", 58.064, 60.000],
    ["M7", 58.832, 60.000],
    ["M7", 59.600, 60.000],
    ["M7", 55.760, 140.000],
    ["M7", 56.528, 140.000],
    ["M7", 57.296, 140.000],
    ["M7", 58.064, 140.000],
    ["M7", 58.832, 140.000],
    ["M7", 59.600, 140.000],
    ["M7", 95.760, 20.000],
    ["M7", 96.528, 20.000],
    ["M7", 97.296, 20.000],
    ["M7", 98.064, 20.000],
    ["M7", 98.832, 20.000],
    ["M7", 99.600, 20.000],
    ["M7", 95.760, 100.000],
    ["M7", 96.528, 100.000],
    ["M7", 97.296, 100.000],
    ["M7", 98.064, 100.000],
    ["M7", 98.832, 100.000],
    ["M7", 99.600, 100.000],
    ["M7", 135.760, 60.000],
    ["M7", 136.528, 60.000],
    ["M7", 137.296, 60.000],
    ["M7", 138.064, 60.000],
    ["M7", 138.832, 60.000],
    ["M7", 139.600, 60.000],
    ["M7", 135.760, 140.000],
    ["M7", 136.528, 140.000],
    ["M7", 137.296, 140.000],
    ["M7", 138.064, 140.000],
    ["M7", 138.832, 140.000],
    ["M7", 139.600, 140.000],
    ["M7", 175.760, 20.000],
    ["M7", 176.528, 20.000],
    ["M7", 177.296, 20.000],
    ["M7", 178.064, 20.000],
    ["M7", 178.832, 20.000],
    ["M7", 179.600, 20.000],
    ["M7", 175.760, 100.000],
    ["M7", 176.528, 100.000],
    ["M7", 177.296, 100.000],
    ["M7", 178.064, 100.000],
    ["M7", 178.832, 100.000],
    ["M7", 179.600, 100.000],
    ["M7", 215.760, 60.000],
    ["M7", 216.528, 60.000],
    ["M7", 217.296, 60.000],
    ["M7", 218.064, 60.000],
    ["M7", 218.832, 60.000],
    ["M7", 219.600, 60.000],
    ["M7", 215.760, 140.000],
    ["M7", 216.528, 140.000],
    ["M7", 217.296, 140.000],
    ["M7", 218.064, 140.000],
    ["M7", 218.832, 140.000],
    ["M7", 219.600, 140.000],
]
sources.VSS = [
    ["M7", 24.208, 60.000],
    ["M7", 23.440, 60.000],
    ["M7", 22.672, 60.000],
    ["M7", 21.904, 60.000],
    ["M7", 21.136, 60.000],
    ["M7", 20.368, 60.000],
    ["M7", 24.208, 140.000],
    ["M7", 23.440, 140.000],
    ["M7", 22.672, 140.000],
    ["M7", 21.904, 140.000],
    ["M7", 21.136, 140.000],
    ["M7", 20.368, 140.000],
    ["M7", 64.208, 20.000],
    ["M7", 63.440, 20.000],
    ["M7", 62.672, 20.000],
    ["M7", 61.904, 20.000],
    ["M7", 61.136, 20.000],
    ["M7", 60.368, 20.000],
    ["M7", 64.208, 100.000],
    ["M7", 63.440, 100.000],
    ["M7", 62.672, 100.000],
    ["M7", 61.904, 100.000],
    ["M7", 61.136, 100.000],
    ["M7", 60.368, 100.000],
    ["M7", 104.208, 60.000],
    ["M7", 103.440, 60.000],
    ["M7", 102.672, 60.000],
    ["M7", 101.904, 60.000],
    ["M7", 101.136, 60.000],
    ["M7", 100.368, 60.000],
    ["M7", 104.208, 140.000],
    ["M7", 103.440, 140.000],
    ["M7", 102.672, 140.000],
    ["M7", 101.904, 140.000],
    ["M7", 101.136, 140.000],
    ["M7", 100.368, 140.000],
    ["M7", 144.208, 20.000],
    ["M7", 143.440, 20.000],
    ["M7", 142.672, 20.000],
    ["M7", 141.904, 20.000],
    ["M7", 141.136, 20.000],
    ["M7", 140.368, 20.000],
    ["M7", 144.208, 100.000],
    ["M7", 143.440, 100.000],
    ["M7", 142.672, 100.000],
    ["M7", 141.904, 100.000],
    ["M7", 141.136, 100.000],
    ["M7", 140.368, 100.000],
    ["M7", 184.208, 60.000],
    ["M7", 183.440, 60.000],
    ["M7", 182.672, 60.000],
    ["M7", 181.904, 60.000],
    ["M7", 181.136, 60.000],
    ["M7", 180.368, 60.000],
    ["M7", 184.208, 140.000],
    ["M7", 183.440, 140.000],
    ["M7", 182.672, 140.000],
    ["M7", 181.904, 140.000],
    ["M7", 181.136, 140.000],
    ["M7", 180.368, 140.000],
    ["M7", 224.208, 20.000],
    ["M7", 223.440, 20.000],
    ["M7", 222.672, 20.000],
    ["M7", 221.904, 20.000],
    ["M7", 221.136, 20.000],
    ["M7", 220.368, 20.000],
    ["M7", 224.208, 100.000],
    ["M7", 223.440, 100.000],
    ["M7", 222.672, 100.000],
    ["M7", 221.904, 100.000],
    ["M7", 221.136, 100.000],
    ["M7", 220.368, 100.000],
]
