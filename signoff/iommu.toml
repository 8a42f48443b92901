include = "signoff/iommu.limits.toml"
design = "design.json"

[files]
synth = "build/iommu/1_synth.v"
odb = "build/iommu/10_final.odb"
gds = "build/iommu/10_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/func.sdc"]
vars = { HOLD_SCAN_ENABLE = "1" }

[[mode]]
name = "scan"
sdc = ["flow/scan.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become SDFH and the eight chains are stitched by an odb script after the power grid. The RTL ties scan_out low until then."

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "Every AXI transfer is one aligned 32-byte beat, so address bits 4:0 are always zero."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Register accesses are 32 bits wide and the byte offset in apb_paddr bits 1:0 is ignored."

[[allow]]
what = "unread_input"
names = ["rc_req_iova[0]", "rc_req_iova[1]", "rc_req_iova[2]", "rc_req_iova[3]", "rc_req_iova[4]", "rc_req_iova[5]", "rc_req_iova[6]", "rc_req_iova[7]", "rc_req_iova[8]", "rc_req_iova[9]", "rc_req_iova[10]", "rc_req_iova[11]"]
reason = "A completion returns the page, so the 4 KiB page offset of the IOVA is not used."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "Asynchronous core reset, taken into the core domain by u_core_reset_sync. The raw level also gates the valid and ready outputs after their flops."

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "Asynchronous APB reset, taken into the pclk domain by u_apb_reset_sync."

[[crossing]]
scheme = "synchroniser"
from = ["*bridge_request", "*core_acknowledge", "*core_active"]
reason = "The APB bridge request enters the core domain, and the acknowledge and core-active flag enter the pclk domain, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["*bridge_address*", "*bridge_write", "*bridge_write_data*", "*core_read_data*", "*core_error"]
reason = "Held by the handshake. The core reads them only after the synchronized request and the bridge only after the synchronized acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["*interrupt_level"]
reason = "Interrupt level from the register file, taken into the pclk domain by u_interrupt_output.u_level_sync."

# PORTS OUTSIDE THEIR SPECIFIED MODE
# The specification budgets the functional ports in func and the scan ports
# in scan. Both sets stay connected in the other mode, and the flops behind
# them toggle, so each keeps its own figures there.
[[timing.port]]
name = "rc_*"
modes = ["scan"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["scan"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["scan"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# CLOCKS AND RESETS
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"
