====
Runs
====

Every run that decided something is listed here, failed ones too, with a record beside this file. Timing is vclk
setup and hold slack at the stated stage and corner, from the flow's own report after its repair. Before the clock
tree, clocks are ideal and hold is not repaired, so the hold column shows the exposure that the tree stage must fix.
Area is standard cells plus macros, with the top's partitions counted as macros. Rows M1 to M11 are ``make signoff``
from a clean checkout and give sign-off's figures as partition / top: hold at the fast corner, area of standard cells
alone.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS slow (ns)
     - TNS (ns)
     - hold WNS fast / slow (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - both
     - cab5390, 2e17bce
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 199,016 + 385,067 (partition), 154,315 + 93,181 (top)
     - ``S1_first_synthesis.rst``
   * - Q1
     - epd_quad
     - partition RTL before cab5390
     - placement
     - +0.615
     - 0
     - -0.523 / -0.986
     - 0.099 (placement)
     - not routed
     - 661,755
     - ``Q1_Q2_partition_placement.rst``
   * - Q2
     - epd_quad
     - cab5390
     - placement
     - +0.813
     - 0
     - -0.513 / -0.966
     - 0.099 (placement)
     - not routed
     - 638,761
     - ``Q1_Q2_partition_placement.rst``
   * - T1
     - esraj_epd
     - 2e17bce
     - placement
     - +0.171
     - 0
     - -0.265 / -0.640
     - 0.099 (placement)
     - not routed
     - 5,176,589
     - ``T1_T2_top_placement.rst``
   * - T2
     - esraj_epd
     - 2e17bce
     - placement
     - +0.384
     - 0
     - -0.247 / -0.598
     - 0.099 (placement)
     - not routed
     - 5,176,955
     - ``T1_T2_top_placement.rst``
   * - Q3
     - epd_quad
     - 582fe7c
     - global route
     - +0.867 (estimate)
     - 0
     - +0.072 (flow, both corners)
     - 13 tracks, then 0
     - not routed
     - about 654,400
     - ``Q3_Q5_partition_back_end.rst``
   * - Q4
     - epd_quad
     - ca3c8f5
     - full sign-off, OPEN
     - +0.686
     - 0
     - +0.056 / not kept
     - 0
     - 0
     - 653,737
     - ``Q3_Q5_partition_back_end.rst``
   * - Q5
     - epd_quad
     - 4cde0a0
     - full sign-off, PASS
     - +0.548
     - 0
     - +0.047 / +0.332
     - 0
     - 0
     - 654,877
     - ``Q3_Q5_partition_back_end.rst``
   * - T3
     - esraj_epd
     - routed on placed partition views
     - routed, fill
     - -0.567
     - -4.31
     - -0.025 fast
     - 0
     - 0
     - not measured
     - ``T3_T10_top_back_end.rst``
   * - T5
     - esraj_epd
     - routed partition views
     - routed, GDS
     - +0.139 func, -0.062 shift
     - -0.59
     - -0.062 shift fast
     - 0
     - 0
     - 237,370
     - ``T3_T10_top_back_end.rst``
   * - T8
     - esraj_epd
     - 53885e8 flow, netlist before e2c9e30
     - full sign-off, FAIL (rtl)
     - +0.019
     - 0
     - +0.063
     - 0
     - 0
     - 245,300
     - ``T3_T10_top_back_end.rst``
   * - T9
     - esraj_epd
     - resynthesized on 4cde0a0
     - full sign-off, FAIL (own clock report)
     - +0.229
     - 0
     - +0.026
     - 0
     - 0
     - 238,400
     - ``T3_T10_top_back_end.rst``
   * - T10
     - esraj_epd
     - 4cde0a0, 53885e8 flow
     - full sign-off, PASS with --record
     - +0.156
     - 0
     - +0.054
     - 0
     - 0
     - 237,640
     - ``T3_T10_top_back_end.rst``
   * - M1
     - both
     - eeeb00d
     - make signoff, PASS both levels and every project check
     - +0.548 / +0.156
     - 0
     - +0.047 / +0.054
     - 0
     - 0
     - 269,810 / 237,645
     - ``M1_M5_clean_signoff.rst``
   * - M2
     - both
     - cb14cd8
     - make signoff, PASS both levels, FAIL own clock report
     - +0.548 / +0.016
     - 0
     - +0.047 / +0.067
     - 0
     - 0
     - 269,810 / 238,270
     - ``M1_M5_clean_signoff.rst``
   * - M3
     - both
     - addffed
     - make signoff, PASS both levels and every project check
     - +0.548 / +0.230
     - 0
     - +0.047 / +0.040
     - 0
     - 0
     - 269,810 / 240,925
     - ``M1_M5_clean_signoff.rst``
   * - M4
     - both
     - dfc964d
     - make signoff --record, PASS both levels and every project check
     - +0.548 / +0.230
     - 0
     - +0.047 / +0.040
     - 0
     - 0
     - 269,810 / 240,925
     - ``M1_M5_clean_signoff.rst``
   * - M5
     - both
     - 0ced011
     - make signoff, PASS both levels and every project check, layouts equal to M4
     - +0.548 / +0.230
     - 0
     - +0.047 / +0.040
     - 0
     - 0
     - 269,810 / 240,925
     - ``M1_M5_clean_signoff.rst``
   * - C1
     - both
     - 0ced011 (M5's databases)
     - flow's final timing against sign-off's, path by path, no new layout
     - flow +0.673 / +0.397, sign-off +0.548 / +0.230
     -
     - fast only: flow +0.054 / +0.102, sign-off +0.047 / +0.100
     -
     -
     -
     - ``C1_correlation.rst``
   * - Q6
     - epd_quad
     - 0ced011 (M5's database)
     - placement, read
     - +0.927
     - 0
     - -0.955 / -0.508 (ideal clocks)
     - 0.100 (placement)
     - not routed
     - 639,327
     - ``Q6_Q11_lane_placement.rst``
   * - Q7
     - epd_quad
     - 0ced011, density 0.40
     - placement
     - not read
     -
     -
     -
     - not routed
     -
     - ``Q6_Q11_lane_placement.rst``
   * - Q8
     - epd_quad
     - 0ced011, density 0.353
     - placement
     - not read
     -
     -
     -
     - not routed
     -
     - ``Q6_Q11_lane_placement.rst``
   * - Q9
     - epd_quad
     - 0ced011, lane register regions
     - stopped in global placement (GPL-0301)
     -
     -
     -
     -
     -
     -
     - ``Q6_Q11_lane_placement.rst``
   * - Q10
     - epd_quad
     - 0ced011, port registers fixed
     - placement, then routed and sign-off's slack group
     - +0.796 placed, +0.222 sign-off
     - 0
     - -0.975 placed, +0.045 sign-off
     -
     -
     -
     - ``Q6_Q11_lane_placement.rst``
   * - Q11
     - epd_quad
     - 0ced011, port registers fixed, density 0.45
     - placement
     - +0.724
     - 0
     - -0.961
     -
     - not routed
     -
     - ``Q6_Q11_lane_placement.rst``
   * - C2
     - both
     - 6b2cba8 and Q10
     - GDS, sign-off's slack and electrical groups
     - +0.573 / +0.475 (sign-off)
     - 0
     - +0.042 / +0.086 (sign-off)
     - 0
     -
     -
     - ``C1_correlation.rst``
   * - C3
     - both
     - C2 and partition port buffers
     - GDS, sign-off's slack and electrical groups, top FAIL
     - +0.577 / -0.226 (sign-off)
     -
     - +0.042 / +0.040 (sign-off)
     - 0
     -
     -
     - ``C1_correlation.rst``
   * - C4
     - both
     - 2ee8aad
     - make signoff without --record; every group but the record PASS, every project check PASS
     - +0.577 / +0.110 (sign-off)
     - 0
     - +0.042 / +0.045 (sign-off)
     - 0
     - 0
     -
     - ``C1_correlation.rst``
   * - H1
     - both
     - C4's databases
     - fast-corner hold of each exposure before and after repair, no new layout
     -
     -
     - fast only: before -0.538 / -0.291, after +0.042 / +0.083 (func)
     -
     -
     - hold buffers 10,202 / 16,134
     - ``H1_hold_exposures.rst``
   * - M6
     - both
     - cd3e501
     - make signoff --record against the full limits, PASS both levels and every project check
     - +0.577 / +0.110
     - 0
     - +0.042 / +0.045
     - 0
     - 0
     - 273,858 / 236,543
     - ``M6_M8_clean_signoff.rst``
   * - M7
     - both
     - 21f2485
     - make signoff --record, PASS both levels and every project check, layouts equal to M6 and C4
     - +0.577 / +0.110
     - 0
     - +0.042 / +0.045
     - 0
     - 0
     - 273,858 / 236,543
     - ``M6_M8_clean_signoff.rst``
   * - M8
     - both
     - d3f8e5e
     - make signoff --record, PASS both levels and every project check, layouts equal to M6 and M7
     - +0.577 / +0.110
     - 0
     - +0.042 / +0.045
     - 0
     - 0
     - 273,858 / 236,543
     - ``M6_M8_clean_signoff.rst``
   * - M9
     - both
     - b63913b
     - make signoff --record, FAIL: partition Metal2 spacing and antenna left by the router, top LVS refused the partition
     - +0.673 / not read
     - 0
     - +0.059 / not read
     - 0
     - 1 (partition)
     - 272,000 /
     - ``M9_M11_release_candidates.rst``
   * - M10
     - both
     - ace4b94
     - make signoff --record, PASS both levels, FAIL clock report (u_quad2 and u_quad3 -0.105 and -0.107 ns)
     - +0.673 / +0.319
     - 0
     - +0.059 / +0.070
     - 0
     - 0
     - 272,000 / 235,980
     - ``M9_M11_release_candidates.rst``
   * - M11
     - both
     - c647dd7
     - make signoff --record and make handoff, PASS both levels and every project check
     - +0.673 / +0.326
     - 0
     - +0.059 / +0.070
     - 0
     - 0
     - 272,000 / 236,075
     - ``M9_M11_release_candidates.rst``
   * - V1
     - esraj_epd
     - 5a271a0 on C4's databases
     - views for chip integration, and the top's timing models against the routed top
     -
     -
     -
     -
     -
     -
     - ``V1_handoff.rst``
   * - H2
     - both
     - c647dd7, M11's databases
     - fast-corner hold of each exposure before and after repair, no new layout
     -
     -
     - fast only: before -0.496 / -0.344, after +0.059 / +0.070 (func)
     -
     -
     - hold buffers 9,139 / 12,946
     - ``H2_hold_exposures.rst``
   * - R1
     - both
     - 55b636f
     - make signoff --release and make handoff, PASS both levels and every project check, layouts equal to M11
     - +0.673 / +0.326
     - 0
     - +0.059 / +0.070
     - 0
     - 0
     - 272,000 / 236,075
     - ``R1_release.rst``
   * - A1
     - esraj_epd
     - R1's and M8's builds
     - flat vclk skew and the top's VSS drop read from the layouts, no new layout
     -
     -
     -
     -
     -
     -
     - ``A1_skew_and_drop.rst``
   * - F1
     - both
     - e2c31db, R1's build
     - flat timing against sign-off's port reference, hold buffers counted in the layout, no new layout
     - flat +0.210
     -
     - flat +0.056 (func), +0.055 (shift)
     -
     -
     -
     - ``F1_flat_reference.rst``
   * - E1
     - esraj_epd (ECO)
     - 3e92724 to 923559c, R1's build
     - ECO stage on the routed top of release 1.0, sign-off by groups after each change
     - +0.225 (last)
     - 0
     - +0.071 (last)
     -
     - 0
     - 239,777 (last)
     - ``E1_eco.rst``
   * - R2
     - all three
     - 7334367
     - make signoff --release and make handoff; PASS both levels of release 1.0, ECO'd top FAIL on its rerouted nets and on the missing run-table rows
     - +0.673 / +0.326 / +0.225
     - 0
     - +0.059 / +0.070 / +0.071
     - 0
     - 0
     - 272,000 / 236,075 / 239,777
     - ``R2_R3_release.rst``
   * - R3
     - all three
     - 923559c
     - make signoff --release and make handoff from a clean checkout; PASS both levels of release 1.0 and every project check; ECO'd top FAIL on its rerouted nets alone (listed)
     - +0.673 / +0.326 / +0.225
     - 0
     - +0.059 / +0.070 / +0.071
     - 0
     - 0
     - 272,000 / 236,075 / 239,777
     - ``R2_R3_release.rst``
   * - F2
     - both
     - 923559c, R3's build
     - flat hold on ``scan_out[7]`` in shift against sign-off's, one input changed per step on the same netlist and extraction, no new layout
     -
     -
     - fast only: flat +0.055, sign-off +0.167 (release 1.0); flat +0.052, sign-off +0.166 (ECO'd top)
     -
     -
     -
     - ``F2_scan_out_hold.rst``
   * - E2
     - esraj_epd (ECO)
     - a0b644a to 8c6788c, the development build
     - release 1.2's ECO stage on the routed top of release 1.1, four patches, sign-off of the last two
     - -2.75 (first), +0.075 (last)
     - 0 (last)
     - +0.069 (last)
     -
     - 0
     - 242,188 (last)
     - ``E2_R4_release_1_2.rst``
   * - R4
     - all four
     - 8c6788c
     - make signoff --release and make handoff from a clean checkout; PASS both levels and release 1.2's ECO'd top; release 1.1's ECO'd top FAIL on its rerouted nets alone (listed)
     - +0.673 / +0.326 / +0.225 / +0.075
     - 0
     - +0.059 / +0.070 / +0.071 / +0.069
     - 0
     - 0
     - 272,000 / 236,075 / 239,777 / 242,188
     - ``E2_R4_release_1_2.rst``
   * - D1
     - esraj_epd (ECO)
     - b0ae980 (R4's build)
     - sign-off's drc check with the kit's extra rules on the GDS of release 1.2's ECO'd top that R4 built
     -
     -
     -
     -
     - 0 (862 rules)
     -
     - ``E2_R4_release_1_2.rst``
   * - P1
     - both, grade 150
     - 0aa1c5b
     - routed at 6.667 ns; partition slack passed; top failed setup on the record memory read and the partitions' minimum period
     - +0.239 / -0.104
     - top: 16 endpoints
     - +0.026 / not read
     - 0.0998 / 0.0986 at placement
     - not run
     - not read
     - ``P1_P6_R5_speed_grade_150.rst``
   * - P2
     - esraj_epd, grade 150
     - f517314 (its north band part, before its lane budget)
     - routed, north band fixes, views without setup uncertainty
     - +0.126 (top)
     - 0
     - +0.089 (top)
     -
     - not run
     - not read
     - ``P1_P6_R5_speed_grade_150.rst``
   * - P3
     - both, grade 150
     - f517314
     - routed, lane inputs at 2.7 ns; flat +0.026 / +0.045; hold-buffer check failed on the partition
     - +0.022 (top)
     - 0
     - +0.041 (top)
     -
     - not run
     - not read
     - ``P1_P6_R5_speed_grade_150.rst``
   * - P4
     - both, grade 150
     - 81cf6a1
     - full sign-off of both levels; partition FAIL on its missing run-table row alone; top FAIL on sdc (aclk 13.334 ns) and levels
     - +0.155 / +0.124
     - 0
     - +0.055 / +0.056
     -
     - 0
     - 275,470 / not read
     - ``P1_P6_R5_speed_grade_150.rst``
   * - P5
     - both, grade 150
     - e255628 and 64b0bef
     - routed at 6.6665 ns; flat +0.007 / +0.057
     - +0.261 / +0.012
     - 0
     - +0.058 / +0.057
     -
     - not run
     - 273,936 / not read
     - ``P1_P6_R5_speed_grade_150.rst``
   * - P6
     - both, grade 150
     - 8eec198 (figures recorded in 6e46e85)
     - full sign-off without the release bars and every project check: SIGNOFF PASS both levels; flat +0.045 / +0.089
     - +0.261 / +0.048
     - 0
     - +0.058 / +0.087
     -
     - 0 (extra rules)
     - 273,936 / 243,055
     - ``P1_P6_R5_speed_grade_150.rst``
   * - R5
     - all six
     - 6e46e85
     - make signoff --release, make handoff and make handoff-150 from a clean checkout; PASS both levels, release 1.2's ECO'd top and both levels of the grade; release 1.1's ECO'd top FAIL on its rerouted nets alone (listed); the grade's hold analysis stopped on a fault of its script, mended in 00e0665 and passed on R5's build
     - +0.673 / +0.326 / +0.225 / +0.075 / +0.261 / +0.048
     - 0
     - +0.059 / +0.070 / +0.071 / +0.069 / +0.058 / +0.087
     - 0
     - 0
     - 272,000 / 236,075 / 239,777 / 242,188 / 273,936 / 243,055
     - ``P1_P6_R5_speed_grade_150.rst``
   * - B1
     - partition, release 1.3
     - 974d1a8 with the spare hook of 314de67
     - routed; sign-off failed only on its record
     - +0.613 (flow)
     - 0
     - +0.053 (flow)
     - 1
     - 0
     - 275,542
     - ``B1_B5_R6_release_1_3.rst``
   * - B2
     - top, release 1.3
     - 314de67's hook with whole keep-out rows
     - global placement: the spare hook stopped, no cluster in reach of the south band's registers
     - not reached
     -
     -
     -
     -
     -
     - ``B1_B5_R6_release_1_3.rst``
   * - B3
     - top, release 1.3
     - 314de67
     - routed, sign-off failed only on its record; flat hold -0.005 ns on ``edge_code[35]``
     - +0.047
     - 0
     - +0.063
     - 0
     - 0
     - 252,250
     - ``B1_B5_R6_release_1_3.rst``
   * - B4
     - top, release 1.3
     - f0d459e
     - routed with 0.12 ns more hold on the edge outputs; flat +0.052 / +0.024
     - +0.047
     - 0
     - +0.063
     - 0
     - 0
     - 254,143
     - ``B1_B5_R6_release_1_3.rst``
   * - B5
     - both, release 1.3
     - f0d459e
     - make RELEASE=1.3 signoff-levels with --record: SIGNOFF PASS both levels, every project check
     - +0.678 / +0.047
     - 0
     - +0.028 / +0.063
     - 1 / 0
     - 0
     - 275,542 / 254,143
     - ``B1_B5_R6_release_1_3.rst``
   * - R6
     - all eight
     - b11be47
     - make signoff --release and every handoff from a clean checkout; PASS both levels of releases 1.0 and 1.3, release 1.2's ECO'd top and both levels of the grade; release 1.1's ECO'd top FAIL on its rerouted nets alone (listed); the ECO'd tops' hold analyses stopped on a fault of their script, mended in 12f2da1 and passed on R6's build
     - +0.673 / +0.326 / +0.225 / +0.075 / +0.261 / +0.048 / +0.678 / +0.047
     - 0
     - +0.059 / +0.070 / +0.071 / +0.069 / +0.058 / +0.087 / +0.028 / +0.063
     - 0
     - 0
     - 272,000 / 236,075 / 239,777 / 242,188 / 273,936 / 243,055 / 275,542 / 254,143
     - ``B1_B5_R6_release_1_3.rst``
   * - K1
     - top, release 1.3.1
     - 68035f0
     - the edits' netlist proved equal to the resynthesized patched RTL; bench and model of the wide band
     -
     -
     -
     -
     -
     -
     - ``K1_K3_R7_release_1_3_1.rst``
   * - K2
     - top, release 1.3.1
     - 68035f0 and the session's variants
     - the change's route on release 1.3's routed top, 43 nets touched as planned, every other net held; no route closed, the best left one violation (a short to VSS on Metal5)
     -
     -
     -
     -
     - 1 at best
     -
     - ``K1_K3_R7_release_1_3_1.rst``
   * - R7
     - releases 1.0 to 1.2, release 1.3 and 1.3.1
     - 68035f0 (R7a), bf30fd4 (R7b)
     - clean clones with empty builds: releases 1.0 to 1.2 signed off as in R6 (release 1.1's ECO'd top FAIL on its rerouted nets alone), release 1.3 SIGNOFF PASS both levels with every check, release 1.3.1 stopped at its route; the grade not reached
     - +0.673 / +0.326 / +0.225 / +0.075 / +0.678 / +0.047
     - 0
     - +0.059 / +0.070 / +0.071 / +0.069 / +0.028 / +0.063
     - 0
     - 0 (1.3.1: 1 at its route)
     -
     - ``K1_K3_R7_release_1_3_1.rst``
   * - L1
     - release 1.3.1's route with nets moved aside, and its sign-off
     - bc4b417, 22d43b5, d8bd971
     - ways east and east-round left 32 and 11 violations; way east-clear with Via1s put back in rounds closed (24
       nets moved, 0 violations); sign-off of esraj_epd_eco131 passed 31 items, its record row then written
     - +0.045 (top, slow, functional)
     - 0
     - +0.066 (top, fast, functional)
     - not read
     - 0
     - 6,616,890
     - ``L1_release_1_3_1_route.rst``
   * - R8a
     - all, stopped
     - 1fff083
     - make signoff --release from a clean clone, stopped by hand after 59 minutes: release 1.0 both levels SIGNOFF
       PASS, DEF byte-equal and GDS layer XOR empty against R7; a whole run takes about five and a half hours
     - +0.673 / +0.326
     - 0
     - +0.059 / +0.070
     - 0
     - 0
     - not read
     - ``L1_release_1_3_1_route.rst``
   * - R8b
     - all, cut off
     - 6e95fa8
     - make signoff --release from a clean clone, cut off more than 74 minutes in when its machine was shut down:
       release 1.0 both levels SIGNOFF PASS, DEF byte-equal to R7's and GDS layer XOR against R7's empty; its build
       went with the machine
     - +0.673 / +0.326
     - 0
     - +0.059 / +0.070
     - 0
     - 0
     - not read
     - ``R8_release_run.rst``
   * - R8c
     - all, stopped
     - 86d6d73
     - make signoff --release from a clean clone, every release in one line, stopped by hand 3 h 36 min in at release
       1.3's placement: releases 1.0 to 1.2 and the grade signed off as in R7 and R5 (release 1.1's ECO'd top FAIL on
       its rerouted nets alone), every project check passed but the hold analyses of releases 1.1 and 1.2, which
       stopped on a path mapping and passed when run again with aac232f's script
     - +0.673 / +0.326 / +0.225 / +0.075 / +0.261 / +0.048
     - 0
     - +0.059 / +0.070 / +0.071 / +0.069 / +0.058 / +0.087
     - 0
     - 0
     - not read
     - ``R8_release_run.rst``
   * - R8d
     - all, stopped
     - 3bdb781
     - make signoff --release in three lanes from a clean clone, stopped by hand 1 h 51 min in: release 1.0, the grade,
       release 1.3 and esraj_epd_eco131 SIGNOFF PASS (43 + 24 nets rerouted, as in L1), the grade's lane ended with
       every check; DEF of release 1.0 and the grade equal to R8c's and GDS layer XOR empty, release 1.3's DEF equal to
       R7b's
     - +0.673 / +0.326 / +0.261 / +0.048 / +0.678 / +0.047 / +0.052
     - 0
     - +0.059 / +0.070 / +0.058 / +0.087 / +0.028 / +0.063 / +0.063
     - 0
     - 0
     - not read
     - ``R8_release_run.rst``
   * - R8
     - all
     - 1d2e9f3
     - make signoff --release in three lanes and every hand-off from a clean clone, ended: 2 h 45 min and 5 min of
       hand-offs; every level SIGNOFF PASS but release 1.1's listed goals miss; release 1.1's strict antenna check
       stopped by mistake and passed run again alone; every DEF equal to R8c's, R8d's or R7b's; tag v1.3.1
     - +0.673 / +0.326 / +0.225 / +0.075 / +0.261 / +0.048 / +0.678 / +0.047 / +0.052
     - 0
     - +0.059 / +0.070 / +0.071 / +0.069 / +0.058 / +0.087 / +0.028 / +0.063 / +0.063
     - 0
     - 0
     - not read
     - ``R8_release_run.rst``
   * - U1
     - top (release 1.3.2), top (grade)
     - 3261b04 to 4e9cdbd
     - the reset mend as the ECOs eco132 on release 1.3.1's top and eco150 on the grade's, development build: both
       SIGNOFF PASS (--release) with every project check; eco132 44 cells added, 10 removed; eco150 12 and 3
     - +0.052 / +0.044
     - 0
     - +0.063 / +0.087
     - 0
     - 0
     - not read
     - ``U1_release_1_3_2.rst``
   * - R9a
     - all, stopped
     - a4e77a4
     - make signoff --release in three lanes from a clean clone, stopped by hand 1 h 38 min in: the grade's lane ended
       with exit 0, esraj_epd_eco150 and esraj_epd_eco132 SIGNOFF PASS with DEF files equal to the development build's;
       release 1.3's lane in checks-eco132, release 1.1's checks unfinished
     - +0.044 / +0.052
     - 0
     - +0.087 / +0.063
     - 0
     - 0
     - not read
     - ``U1_release_1_3_2.rst``
   * - R9
     - all
     - 5f5b6e2
     - make signoff --release in three lanes and every hand-off from a clean clone, ended: 2 h 24 min and 5 min of
       hand-offs; every level SIGNOFF PASS but release 1.1's listed goals miss, esraj_epd_eco150 and
       esraj_epd_eco132 among them; every DEF equal to R8's or the development build's; tag v1.3.2
     - +0.673 / +0.326 / +0.225 / +0.075 / +0.261 / +0.048 / +0.044 / +0.678 / +0.047 / +0.052 / +0.052
     - 0
     - +0.059 / +0.070 / +0.071 / +0.069 / +0.058 / +0.087 / +0.087 / +0.028 / +0.063 / +0.063 / +0.063
     - 0
     - 0
     - not read
     - ``U1_release_1_3_2.rst``
