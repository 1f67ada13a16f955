# pcr_engine sign-off configuration

include = "signoff/pcr_engine.limits.toml"
design = "design.json"

# About 120,000 instances: give every tool four times its usual time
patience = 4

[files]
synth = "build/flow/results/asap7/pcr_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcr_engine/base/6_final.odb"
gds = "build/flow/results/asap7/pcr_engine/base/6_final.gds"

# Seven-layer technology from flow/tech/make_platform.tcl, with the kit's cells
[platform]
lef = [
    "build/platform/asap7_7m/lef/asap7_tech_1x_201209_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram_256x128"

# Modes: the SDC reads SIGNOFF_MODE. SCAN_CASE holds scan_en and scan_mode at 0 in func, and scan_mode at 1 in shift, where scan_en is timed
[[mode]]
name = "func"
sdc = ["flow/constraints/pcr_engine.sdc"]
vars = { SCAN_CASE = "1" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pcr_engine.sdc"]
vars = { SCAN_CASE = "1" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the ten chains are stitched by placement and again in clock-tree order after the tree"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode each reset synchronizer's output is taken from its reset pin"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["*cfg_req_q", "*cfg_ack_q", "*stat_req_q", "*stat_ack_q"]
reason = "four-phase request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*cfg_send_n3_q", "*cfg_send_n4_q", "*stat_data_q"]
reason = "held configuration and status words, taken when the synchronized request differs from the acknowledge"

# The bench with the macro clock monitor bound into the memories, which
# reaches inside the design and so runs apart from the main bench
[[extra_bench]]
top = "pcr_engine_tb"
files = ["tb/pcr_engine_tb.sv"]
defines = ["MACRO_CLOCK_CHECKS"]
plusargs = ["+test=smoke", "+test=reset_core"]

# Register bits that no register of the map defines
[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits of no writable field (CONFIG uses 5:0 and 11:8, IRQ_STATUS and IRQ_ENABLE 1:0); the interface specification ignores them on a write"

[[allow]]
what = "constant_output"
names = ["apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]",
         "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]"]
reason = "read data bits that are 0 in every register of the map, the ID value 0x50435201 included"
