# ==============================================================================
# sft_top.toml
# Sign-off configuration of the top level
# ==============================================================================

include = ["signoff/sft_top.limits.toml", "signoff/sft_top.sources.toml"]
design  = "designs/sft_top.json"
patience = 4

# axi_aclk is core_clk divided by two, rising edges aligned
related_clocks = [["core_clk", "axi_aclk"]]

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------
# The routed top after its ECO and retrim stages (make top-retrim) is the
# variant retrim.
[vars]
variant = "retrim"

[files]
synth = "build/sft_top/results/asap7/sft_top/base/1_2_yosys.v"
odb   = "build/sft_top/results/asap7/sft_top/$variant/6_final.odb"
gds   = "build/sft_top/results/asap7/sft_top/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sft_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sft_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The top reads the partition as its abstract and its timing views, written
# from the partition's final database one corner a session, with the clock
# port's edge at the slew that the top's tree gives the partition's clock pins.
[[macro]]
name = "sft_part"
lef  = "build/sft_part/views/sft_part.lef"
gds  = "build/sft_part/results/asap7/sft_part/eco/6_final.gds"
lib  = { slow = "build/sft_part/views/sft_part_slow_clkslew.lib", typical = "build/sft_part/views/sft_part_typical_clkslew.lib", fast = "build/sft_part/views/sft_part_fast_clkslew.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_aresetn"]
modes  = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func"]
reason = "the partitions' scan inputs feed only their chains, whose flops take the scan input with scan_en high; mode func holds scan_en low, and the chains are timed in mode shift"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access answers OKAY, an unlisted address too (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "bits 1:0 of the byte address are ignored (interface, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[1]", "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[6]", "s_axi_wdata[7]",
          "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
          "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
          "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable fields are CONFIG bits 0, 4 and 5 and METER_CLEAR bit 0, all in the first byte (interface, section 3.1)"
