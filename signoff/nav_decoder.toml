# nav_decoder sign-off configuration
include = "signoff/nav_decoder.limits.toml"
design = "design.json"

[files]
synth = "build/nav_decoder/synth/nav_decoder.v"
def = "build/nav_decoder/6_final.def"
gds = "build/nav_decoder/6_final.gds"

# Functional mode, scan controls held inactive
[[mode]]
name = "func"
sdc = ["constraints/nav_decoder.sdc"]

# Scan shift at 25 MHz on both clock pins
[[mode]]
name = "shift"
sdc = ["constraints/nav_decoder_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and hclk flops"
