run,date,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
r01_place,2026-12-19,bbba25e (rtl/ working copy of 23:37),placement,-0.136,-0.136,-0.459,,,1701027
r02_place_clones,2026-12-19,bbba25e (rtl/ working copy of 23:37),placement,+0.135,0.000,-0.436,,,1706624
r03_cts,2026-12-19,bbba25e (rtl/ working copy of 23:37),clock tree,+0.81,0.000,+0.100,,,
r04_place_rtl,2026-12-20,088efa0,placement,+0.411,0.000,-0.648,,,1656064
r05_route,2026-12-20,088efa0,GDS,+0.673,0.000,-0.128,41,90,1710870
r06_grt_notch,2026-12-20,088efa0,global route,,,,1,,1709585
r07_route,2026-12-20,088efa0 (rtl/ working copy of 00:42),GDS,+0.769,0.000,-0.009,1712,90,1707100
r08_signoff_full,2026-12-20,088efa0 (rtl/ working copy of 00:42),sign-off,+0.744,,-2.052,,0,1707106
r09_eco,2026-12-20,088efa0 (rtl/ working copy of 00:42),GDS,+1.157,0.000,+0.087,1324,90,
r10_signoff_full,2026-12-20,088efa0 (rtl/ working copy of 00:42),sign-off,+0.478,0.000,+0.065,,0,1713009
r11_signoff_rebuilt,2026-12-20,8eef6ef,sign-off (invalid: layout rebuilt during the run),+1.195,0.000,-0.031,,,
r12_release,2026-12-20,cedf85f,sign-off,+0.864,0.000,+0.016,1539,0,1718630
r13_make_signoff,2026-12-20,f06605a,sign-off,+0.864,0.000,+0.016,1539,0,1718630
r17_integration_trial,2026-12-20,8cab52a,chip route (integration trial),+4.349,0.000,+0.089,3,0,4238750
r14_hold_views,2026-12-20,d9ba952 (ECO on r12's routed layout),ECO and sign-off slack,+0.680,0.000,+0.085,,,1715900
r15_antenna_drc,2026-12-20,f06605a (r13's layout),drc with extra rules and stricter antennas,,,,,0,
r18_outline_congestion,2026-12-20,e594739 (RTL d663e24),ECO and sign-off slack,+0.509,0.000,+0.088,0,,1662032
r19_scan_shift_simulator,2026-12-20,2ac3e63 (r13's layout of f06605a),scan shift simulation (8 chains 0 wrong bits),,,,,,
r22_integration_trial,2026-12-20,40d866b,chip route (integration trial),+4.753,0.000,+0.095,36,0,4238919
r20_make_signoff,2026-12-20,dd33a3f,sign-off (LVS crashed with HOME unset; passed alone),+0.509,0.000,+0.088,0,0,1718630
r21_extra_rules_signoff,2026-12-20,dd33a3f (r18's layout),sign-off with the kit's extra DRC rules and the stricter antenna deck,+0.509,0.000,+0.088,0,0,1718630
r23_release_1_0,2026-12-20,961e9ed,release sign-off (--release),+0.509,0.000,+0.088,0,0,1718630
r24_power_analysis,2026-12-20,21e86c9 (961e9ed's layout rebuilt),power analysis of the sign-off run (no design change),+0.509,0.000,+0.088,,0,1718630
r26_hold_padding,2026-12-20,6099064 (hold ECO on the routed layout of 56c9a5f),hold ECO and sign-off timing (no DRC or LVS),+0.882,0.000,+0.046,0,,1708285
r25_clock_tree,2026-12-20,e8d9068,clock tree (global route stopped at 3 tracks of overflow),+1.005,0.000,+0.101,3,,
r27_decap,2026-12-20,3afa70d (hold ECO from a copy that sources flow/decap.tcl),hold ECO and sign-off drc routing lvs slack electrical antenna grid placement (decap before detailed routing),+0.509,0.000,+0.088,0,0,1718647
r28_power_closure,2026-12-20,4788354 (gated RTL; layer adjustments 0.60 0.45 0.15 0.05),sign-off (rebuilt and record failed as expected after a layout change),+1.116,0.000,+0.050,0,0,
r30_integration_trial,2026-12-20,9facd8a,chip route (integration trial; the first on the views of 78ba995 read -0.016 ns of hold at hrdata[3]),+5.307,0.000,+0.078,72,0,4238584
r29_release_1_1,2026-12-20,9facd8a (release 988055c),release sign-off (--record then --release),+1.116,0.000,+0.050,0,0,
r32_survivors_ldpc,2026-12-20,1a86e6e,bench coverage and mutants sign-off (26 of 30 and 18 of 20 caught); survivors 23 108 110 proved to change no output for a legal input,,,,,,
r31_survivors_viterbi_output,2026-12-20,6f87f88,bench coverage and mutants sign-off (28 of 30 and 18 of 20 caught); survivor 12 caught by clk_reset and 13 by the decoded stream's timing; 9 changes no output,,,,,,
r34_layout_rules,2026-12-20,ca93d74 (extra rules on release 1.1's layout),drc with the kit's extra rules (0 markers); router notch markers traced; hold ECO output margin then slack and electrical,+1.116,0.000,+0.050,,0,
r35_mutants_seed2,2026-12-20,cfc38d6,mutants with --seed 2 (28 of 30 and 20 of 20 caught; 96.7% and 100% once merged with r31),,,,,,
r33_gating_proof,2026-12-20,d95ab68 (RTL of release 1.1 against 961e9ed),RTL formal proof (10 of 11 units proved; nav_decoder undecided after 600 s),,,,,,
r33_gating_proof,2026-12-20,9e66172 (gated RTL against 961e9ed),RTL formal proof (all 12 units and 3 property sets proved in 96 s; nav_decoder with the intake and control cut out),,,,,,
r36_release_1_2,2026-12-20,3e51242 (release 9a3acc7),release sign-off (--record with the extra DRC rules then --release) and integration trial,+1.116,0.000,+0.050,0,0,
r37_analysis_140,2026-12-20,25a375b (release 1.2 layout with the clk period at 7.142 ns),slack clocks and power at 140 MHz; failing endpoints by path class; SRAM advance table,-0.437,-6.687,+0.050,,,
r38_layout_140,2026-12-20,2bae97b (layout at 7.142 ns; variants in build folders of their own),synthesis to routed ECO layout at 7.142 ns; notch-corner global route; slack clocks electrical power routing,+0.372,0.000,+0.053,0,90 router markers at the notch edge,
r39_release_2_0,2026-12-20,4819174 (release 4b4f5d5),release sign-off (--record with the extra DRC rules then --release) and integration trial at 140 MHz,+0.372,0.000,+0.053,0,0,
r40_spare_cells,2026-12-21,b29ea00 (spare cells; variants a to i in the working build and build folders of their own),synthesis to routed ECO layout with 36 spare groups; notch-corner global route; spare report; trial sign-off of the netlist and timing groups,+0.380,0.000,+0.049,0,,
r41_release_2_1,2026-12-21,819babb (release 87adc56),release sign-off (--record with the extra DRC rules then --release) with the own checks and the spare-cell report; integration trial at 140 MHz; trial metal-only change,+0.389,0.000,+0.049,0,0,738729
r42_counter_tests,2026-12-21,c26bb5a (counter runs; first runs on a8ba01d with the changed RTL in the working tree),testbench runs for the saturating counters on the RTL and on release 2.1's and the changed layout's netlists; long runs by traffic; coverage and mutants,,,,,,
r43_counter_change,2026-12-21,069d203 (change stage; trials of the spare choice in build folders of their own),release 2.1's layout rebuilt from 87adc56 and changed through 42 spare gates; timing before and after at three corners; frozen check,+0.380,0.000,+0.047,0,,
r44_gating_proof_2_2,2026-12-21,a8ba01d with release 2.2's change of the event counters in the working tree,RTL formal proof against release 1.0 with the saturating counters (15 of 15 proved; 7 of 7 planted faults caught) and register comparison,,,,,,
r45_release_2_2,2026-12-21,b48e739 (release 2.2; figures and documents in the release commit),release sign-off (--record with the extra DRC rules then --release) of the metal-only change with the own checks; spare report; GDS comparison; integration trial at 140 MHz; gating proof,+0.389,0.000,+0.047,0,0,738729
r46_access_crossing,2026-12-21,163eb89 (mend; tests 8a414bf to fc913e9),testbench runs for code accesses cut by rst_n and hresetn on release 2.2's and the mended RTL; field check; gating proof and register comparison with the access crossing patch; coverage and gatesim,,,,,,
r47_release_3_0,2026-12-21,fc913e9 (release 3.0; figures and documents in the release commit),release sign-off (--record with the extra DRC rules then --release) of the new layout with the access crossing mended; own checks; integration trial at 140 MHz,+0.113,0.000,+0.051,0,0,743552
