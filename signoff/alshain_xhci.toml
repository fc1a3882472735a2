include = ["signoff/alshain_xhci.limits.toml", "signoff/alshain_xhci.power.toml"]
design = "design.json"

# Each tool's time-out is tripled, because at 200,000 cells the power simulation alone takes about 90 minutes
patience = 3

[vars]
build = "build"
database = "$build/final/alshain_xhci.odb"

[files]
synth = "$build/synth/alshain_xhci.v"
odb = "$database"
gds = "$build/gds/alshain_xhci.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into 16 chains after global placement; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain and in the core domain for the AXI port"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs held constant in each mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.write_gray", "u_cdc_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.fabric_request", "u_cdc_fifo.fabric_acknowledge", "u_cdc_fifo.core_request", "u_cdc_fifo.core_acknowledge"]
reason = "reset handshake between the domains, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.response_valid", "u_ahb_slave.response_ack"]
reason = "read response handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data"]
reason = "read data held while response_valid is high, sampled after its synchronizer"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are one or two beats"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "TRB and context reads are 16-byte aligned"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]"]
reason = "interrupt message writes are 4-byte aligned"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "SEQ and NONSEQ are treated alike, IDLE and BUSY alike"
