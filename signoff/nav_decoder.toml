# nav_decoder sign-off configuration
include = "signoff/nav_decoder.limits.toml"
design = "design.json"
# Every tool keeps its own time-out. In a whole sign-off of the release layout on 8 threads, the longest runs took
# at most a fifth of theirs: 218 s of 20 minutes for a mutant baseline, 207 s of 20 for a netlist simulation, 397 s of
# 60 for the layout extraction and 495 s of 180 for a DRC deck. The longest part of the kit's extra rules took 3,161 s of
# 180 minutes in a drc check alone on 4 threads.
patience = 1

# The routed layout: the hold ECO stage's, which finishes the flow (-D layout=build/nav_decoder for the layout before it)
# The hand-off views that make views built beside it (-D views=FOLDER for others)
[vars]
layout = "build/nav_decoder/eco"
views = "$layout/../views"

[files]
synth = "build/nav_decoder/synth/nav_decoder.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# The kit's extra rules, latch-up and the maximal set, take about an hour on one core over the whole die
[decks]
extra_rules = true

# Supply feed points for the power and IR checks
# Each supply is fed only where the chip's TopMetal2 straps cross the block's TopMetal1 straps of the same net. The
# integration notes ask for horizontal VDD straps centred at y = 100, 500, 900 and 1,300 um and VSS straps at y = 300,
# 700, 1,100 and 1,500 um in the block's coordinates, so each TopMetal1 strap is fed at those heights wherever it
# reaches them (the east part's straps end at y = 811 um).
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 85.68, 100.0], ["TopMetal1", 85.68, 500.0], ["TopMetal1", 85.68, 900.0],
  ["TopMetal1", 85.68, 1300.0], ["TopMetal1", 161.28, 100.0], ["TopMetal1", 161.28, 500.0],
  ["TopMetal1", 161.28, 900.0], ["TopMetal1", 161.28, 1300.0], ["TopMetal1", 236.88, 100.0],
  ["TopMetal1", 236.88, 500.0], ["TopMetal1", 236.88, 900.0], ["TopMetal1", 236.88, 1300.0],
  ["TopMetal1", 312.48, 100.0], ["TopMetal1", 312.48, 500.0], ["TopMetal1", 312.48, 900.0],
  ["TopMetal1", 312.48, 1300.0], ["TopMetal1", 388.08, 100.0], ["TopMetal1", 388.08, 500.0],
  ["TopMetal1", 388.08, 900.0], ["TopMetal1", 388.08, 1300.0], ["TopMetal1", 463.68, 100.0],
  ["TopMetal1", 463.68, 500.0], ["TopMetal1", 463.68, 900.0], ["TopMetal1", 463.68, 1300.0],
  ["TopMetal1", 539.28, 100.0], ["TopMetal1", 539.28, 500.0], ["TopMetal1", 539.28, 900.0],
  ["TopMetal1", 539.28, 1300.0], ["TopMetal1", 614.88, 100.0], ["TopMetal1", 614.88, 500.0],
  ["TopMetal1", 614.88, 900.0], ["TopMetal1", 614.88, 1300.0], ["TopMetal1", 690.48, 100.0],
  ["TopMetal1", 690.48, 500.0], ["TopMetal1", 690.48, 900.0], ["TopMetal1", 690.48, 1300.0],
  ["TopMetal1", 766.08, 100.0], ["TopMetal1", 766.08, 500.0], ["TopMetal1", 766.08, 900.0],
  ["TopMetal1", 766.08, 1300.0], ["TopMetal1", 841.68, 100.0], ["TopMetal1", 841.68, 500.0],
  ["TopMetal1", 841.68, 900.0], ["TopMetal1", 841.68, 1300.0], ["TopMetal1", 917.28, 100.0],
  ["TopMetal1", 917.28, 500.0], ["TopMetal1", 917.28, 900.0], ["TopMetal1", 917.28, 1300.0],
  ["TopMetal1", 992.88, 100.0], ["TopMetal1", 992.88, 500.0], ["TopMetal1", 992.88, 900.0],
  ["TopMetal1", 992.88, 1300.0], ["TopMetal1", 1068.48, 100.0], ["TopMetal1", 1068.48, 500.0],
  ["TopMetal1", 1144.08, 100.0], ["TopMetal1", 1144.08, 500.0], ["TopMetal1", 1219.68, 100.0],
  ["TopMetal1", 1219.68, 500.0], ["TopMetal1", 1295.28, 100.0], ["TopMetal1", 1295.28, 500.0],
  ["TopMetal1", 1370.88, 100.0], ["TopMetal1", 1370.88, 500.0], ["TopMetal1", 1446.48, 100.0],
  ["TopMetal1", 1446.48, 500.0], ["TopMetal1", 1522.08, 100.0], ["TopMetal1", 1522.08, 500.0],
  ["TopMetal1", 1597.68, 100.0], ["TopMetal1", 1597.68, 500.0], ["TopMetal1", 1673.28, 100.0],
  ["TopMetal1", 1673.28, 500.0], ["TopMetal1", 1748.88, 100.0], ["TopMetal1", 1748.88, 500.0],
  ["TopMetal1", 1824.48, 100.0], ["TopMetal1", 1824.48, 500.0], ["TopMetal1", 1900.08, 100.0],
  ["TopMetal1", 1900.08, 500.0], ["TopMetal1", 1975.68, 100.0], ["TopMetal1", 1975.68, 500.0],
  ["TopMetal1", 2051.28, 100.0], ["TopMetal1", 2051.28, 500.0], ["TopMetal1", 2126.88, 100.0],
  ["TopMetal1", 2126.88, 500.0], ["TopMetal1", 2202.48, 100.0], ["TopMetal1", 2202.48, 500.0],
  ["TopMetal1", 2278.08, 100.0], ["TopMetal1", 2278.08, 500.0], ["TopMetal1", 2353.68, 100.0],
  ["TopMetal1", 2353.68, 500.0], ["TopMetal1", 2429.28, 100.0], ["TopMetal1", 2429.28, 500.0],
  ["TopMetal1", 2504.88, 100.0], ["TopMetal1", 2504.88, 500.0], ["TopMetal1", 2580.48, 100.0],
  ["TopMetal1", 2580.48, 500.0],
]
sources.VSS = [
  ["TopMetal1", 47.88, 300.0], ["TopMetal1", 47.88, 700.0], ["TopMetal1", 47.88, 1100.0],
  ["TopMetal1", 47.88, 1500.0], ["TopMetal1", 123.48, 300.0], ["TopMetal1", 123.48, 700.0],
  ["TopMetal1", 123.48, 1100.0], ["TopMetal1", 123.48, 1500.0], ["TopMetal1", 199.08, 300.0],
  ["TopMetal1", 199.08, 700.0], ["TopMetal1", 199.08, 1100.0], ["TopMetal1", 199.08, 1500.0],
  ["TopMetal1", 274.68, 300.0], ["TopMetal1", 274.68, 700.0], ["TopMetal1", 274.68, 1100.0],
  ["TopMetal1", 274.68, 1500.0], ["TopMetal1", 350.28, 300.0], ["TopMetal1", 350.28, 700.0],
  ["TopMetal1", 350.28, 1100.0], ["TopMetal1", 350.28, 1500.0], ["TopMetal1", 425.88, 300.0],
  ["TopMetal1", 425.88, 700.0], ["TopMetal1", 425.88, 1100.0], ["TopMetal1", 425.88, 1500.0],
  ["TopMetal1", 501.48, 300.0], ["TopMetal1", 501.48, 700.0], ["TopMetal1", 501.48, 1100.0],
  ["TopMetal1", 501.48, 1500.0], ["TopMetal1", 577.08, 300.0], ["TopMetal1", 577.08, 700.0],
  ["TopMetal1", 577.08, 1100.0], ["TopMetal1", 577.08, 1500.0], ["TopMetal1", 652.68, 300.0],
  ["TopMetal1", 652.68, 700.0], ["TopMetal1", 652.68, 1100.0], ["TopMetal1", 652.68, 1500.0],
  ["TopMetal1", 728.28, 300.0], ["TopMetal1", 728.28, 700.0], ["TopMetal1", 728.28, 1100.0],
  ["TopMetal1", 728.28, 1500.0], ["TopMetal1", 803.88, 300.0], ["TopMetal1", 803.88, 700.0],
  ["TopMetal1", 803.88, 1100.0], ["TopMetal1", 803.88, 1500.0], ["TopMetal1", 879.48, 300.0],
  ["TopMetal1", 879.48, 700.0], ["TopMetal1", 879.48, 1100.0], ["TopMetal1", 879.48, 1500.0],
  ["TopMetal1", 955.08, 300.0], ["TopMetal1", 955.08, 700.0], ["TopMetal1", 955.08, 1100.0],
  ["TopMetal1", 955.08, 1500.0], ["TopMetal1", 1030.68, 300.0], ["TopMetal1", 1030.68, 700.0],
  ["TopMetal1", 1030.68, 1100.0], ["TopMetal1", 1030.68, 1500.0], ["TopMetal1", 1106.28, 300.0],
  ["TopMetal1", 1106.28, 700.0], ["TopMetal1", 1181.88, 300.0], ["TopMetal1", 1181.88, 700.0],
  ["TopMetal1", 1257.48, 300.0], ["TopMetal1", 1257.48, 700.0], ["TopMetal1", 1333.08, 300.0],
  ["TopMetal1", 1333.08, 700.0], ["TopMetal1", 1408.68, 300.0], ["TopMetal1", 1408.68, 700.0],
  ["TopMetal1", 1484.28, 300.0], ["TopMetal1", 1484.28, 700.0], ["TopMetal1", 1559.88, 300.0],
  ["TopMetal1", 1559.88, 700.0], ["TopMetal1", 1635.48, 300.0], ["TopMetal1", 1635.48, 700.0],
  ["TopMetal1", 1711.08, 300.0], ["TopMetal1", 1711.08, 700.0], ["TopMetal1", 1786.68, 300.0],
  ["TopMetal1", 1786.68, 700.0], ["TopMetal1", 1862.28, 300.0], ["TopMetal1", 1862.28, 700.0],
  ["TopMetal1", 1937.88, 300.0], ["TopMetal1", 1937.88, 700.0], ["TopMetal1", 2013.48, 300.0],
  ["TopMetal1", 2013.48, 700.0], ["TopMetal1", 2089.08, 300.0], ["TopMetal1", 2089.08, 700.0],
  ["TopMetal1", 2164.68, 300.0], ["TopMetal1", 2164.68, 700.0], ["TopMetal1", 2240.28, 300.0],
  ["TopMetal1", 2240.28, 700.0], ["TopMetal1", 2315.88, 300.0], ["TopMetal1", 2315.88, 700.0],
  ["TopMetal1", 2391.48, 300.0], ["TopMetal1", 2391.48, 700.0], ["TopMetal1", 2467.08, 300.0],
  ["TopMetal1", 2467.08, 700.0], ["TopMetal1", 2542.68, 300.0], ["TopMetal1", 2542.68, 700.0],
]

# Coverage exclusions: default arms of state cases whose register can take no unused code
[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "the response state takes only next_state values, which are the six named states, so the two unused codes never occur"

[[coverage.exclude]]
module = "clk_access"
text = ["default: begin"]
reason = "the access state is reset to ACCESS_IDLE and is written only with its three named states, so the fourth code never occurs"

[[coverage.exclude]]
module = "frame_control"
text = ["default: begin"]
reason = "the frame state takes only frame_state_next values, which are the ten named states, so the six unused codes never occur"

# AHB-Lite HTRANS[0] only tells a sequential beat from a non-sequential one, which a register slave does not need
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "HTRANS[0] separates SEQ from NONSEQ; every transfer to this slave is handled alike"

# Clock-domain crossings (functional mode; shift times clk and hclk together)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer u_clk_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.access_request", "u_control.u_clk_access.access_acknowledge", "u_control.u_clk_access.clk_reset_flag", "u_control.u_domain_status.busy", "u_control.u_domain_status.u_clk_reset_sync.data_out", "u_control.u_settings_crossing.acknowledge", "u_control.u_settings_crossing.request"]
reason = "single-bit request, acknowledge and status levels, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_settings_crossing.transmit"]
reason = "the settings copy is held from the request until the acknowledge returns; the clk side loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.access_index", "u_control.u_register_file.address_hold", "u_control.u_register_file.low_hold", "u_control.u_register_file.high_hold"]
reason = "access kind, code address and write data are loaded with the access request and held until the next one, with no reset, so hresetn leaves them while the clk side may still take the request; the clk side reads them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_clk_access.access_read_data", "u_control.u_clk_access.access_error"]
reason = "read data and the error flag are set with the acknowledge and held until the next one, with no reset, so rst_n leaves them while the hclk side may still see the acknowledge; the hclk side takes them only on its synchronized acknowledge"

# Committed hand-off views against the ones that make views built from the same layout
[[rebuilt]]
committed = "views/*.lef"
built = "$views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$views/*.sdc"

[[rebuilt]]
committed = "views/*.csv"
built = "$views/*.csv"
