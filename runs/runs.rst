Runs
====

Each row is one run of the layout flow to the stage named. Slack is the sign-off's
(``signoff run --only timing,layout``), setup at the slow corner and hold at its worst corner,
which was the fast one in every run. Overflow is the global route's excess over the routing
capacity that the flow leaves the router, in tracks, and in brackets the gcell edges that still
carried more wires than they had tracks after the repairs. Router DRC is the count that the
detailed router left. Cell area excludes macros and fill. The netlist is named by its lane count and the cell count
that synthesis gave.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - cell area (um2)
     - record
   * - 1
     - 14 lanes, 39,250 cells
     - GDS
     - +0.429
     - 0
     - +0.065
     - 4,733 (39)
     - 0
     - 960,008
     - `First pass at 14 lanes <first_pass_14_lanes.rst>`_
   * - 1a
     - 14 lanes, no SRAM clock lead
     - GDS
     - +0.484
     - 0
     - +0.012
     - 1,846 (13)
     - 0
     - 945,116
     - `SRAM clock lead <sram_clock_lead.rst>`_
   * - 1b
     - 14 lanes, lead 0.4 ns
     - global route
     - +0.69 (estimated)
     - 0
     - +0.21 (slow, estimated)
     - 2,851 (30)
     - not run
     - 953,188
     - `SRAM clock lead <sram_clock_lead.rst>`_
   * - 2
     - 12 lanes, 35,207 cells
     - GDS
     - +0.584
     - 0
     - +0.069
     - 4,338 (31)
     - 0
     - 878,190
     - `Scan ports <scan_ports.rst>`_
   * - 3
     - 12 lanes, 35,207 cells
     - GDS
     - +0.723
     - 0
     - +0.049
     - 4,375 (39)
     - 0
     - 875,850
     - `Scan ports <scan_ports.rst>`_
   * - 4
     - 12 lanes, 35,580 cells
     - GDS
     - +0.518
     - 0
     - +0.059
     - 4,484 (50)
     - 0
     - 873,811
     - `Slew after detailed routing <post_route_slew.rst>`_
   * - 5
     - 12 lanes, 35,580 cells
     - GDS and views
     - +0.518
     - 0
     - +0.059
     - 4,484 (50)
     - 0
     - 873,840
     - `First GDS at 12 lanes <first_gds_12_lanes.rst>`_
   * - 6
     - 12 lanes, 35,525 cells
     - detailed route, failed
     - not reached
     - not reached
     - not reached
     - 4,989 (245)
     - 907
     - not reached
     - `Channel mouths <channel_mouths.rst>`_
   * - 8
     - 12 lanes, 25-bit refinement offset
     - GDS and views, SIGNOFF PASS
     - +0.671
     - 0
     - +0.074
     - 2,869 (270)
     - 0
     - 875,448
     - `Whole sign-off of run 8 <run8_signoff.rst>`_
   * - 8b
     - run 8, revision B ECO
     - GDS and views, sign-off of timing, layout, logic and decks
     - +0.717
     - 0
     - +0.054
     - incremental
     - 0
     - 876,341
     - `Revision B ECO on run 8 <eco_revision_b.rst>`_
   * - 9a
     - 12 lanes, group sweep and local peaks, 39,023 cells
     - GDS and views, sign-off of timing, layout, logic and decks
     - +0.429
     - 0
     - +0.060
     - 2,675 (22)
     - 0
     - 924,364
     - `Whole sign-off of run 9 <run9_signoff.rst>`_
   * - 9
     - as run 9a
     - GDS and views, whole sign-off
     - +0.544
     - 0
     - +0.033
     - 47 (0)
     - 0
     - 923,352
     - `Whole sign-off of run 9 <run9_signoff.rst>`_, `North channel overflow <north_channel_overflow.rst>`_
   * - 9b
     - run 9, revision B ECO
     - GDS and views, whole sign-off
     - +0.544
     - 0
     - +0.013 (60 ps uncertainty)
     - incremental
     - 0
     - 923,544
     - `Whole sign-off of run 9 <run9_signoff.rst>`_
   * - 10
     - as run 9, input diodes
     - GDS and views, sign-off of slack and electrical
     - +0.734
     - 0
     - +0.047
     - 33 (0)
     - 0
     - 921,441
     - `Input diodes and the strict antenna deck <input_diodes.rst>`_
   * - 11
     - as run 9, input diodes under the pins
     - GDS and views, sign-off of slack and electrical
     - +0.491
     - 0
     - +0.023
     - 40 (0)
     - 0
     - 925,181
     - `Input diodes and the strict antenna deck <input_diodes.rst>`_
   * - 11b
     - run 11, revision B ECO
     - GDS, sign-off of slack and electrical
     - +0.491
     - 0
     - +0.003 (60 ps uncertainty)
     - incremental
     - 0
     - 925,300
     - `Input diodes and the strict antenna deck <input_diodes.rst>`_
   * - 12
     - as run 11, the kit's via resistance, hold repaired after routing
     - GDS and views, whole sign-off at the release bars (release 1.0)
     - +0.808
     - 0
     - +0.097
     - 35 (0)
     - 0
     - 927,572
     - `Release 1.0 <release_1_0.rst>`_, `Correlation between the flow and sign-off <flow_signoff_correlation.rst>`_
   * - 12b
     - run 12, revision B ECO
     - GDS and views, whole sign-off at the release bars (release 1.0)
     - +0.808
     - 0
     - +0.077 (60 ps uncertainty)
     - incremental
     - 0
     - 927,877
     - `Release 1.0 <release_1_0.rst>`_
   * - 13
     - run 12b, revision C functional ECO (patched RTL, 39,213 cells)
     - GDS and views, whole sign-off at the release bars (release 1.1)
     - +0.802
     - 0
     - +0.077 (60 ps uncertainty)
     - incremental
     - 0
     - 930,355
     - `Release 1.1 <release_1_1.rst>`_
   * - 14
     - run 13, revision D metal-only ECO (patched RTL, 39,125 cells synthesized; C's cells)
     - GDS and views, whole sign-off at the release bars (release 1.2)
     - +0.802
     - 0
     - +0.077 (60 ps uncertainty)
     - incremental, 6 nets
     - 0
     - 930,355
     - `Metal-only ECO of revision D <metal_eco_revision_d.rst>`_, `Release 1.2 <release_1_2.rst>`_
   * - 15
     - 150 MHz grade: A's RTL, its own netlist (39,078 cells), A's outline and floorplan
     - GDS after the timing ECO, whole sign-off
     - +0.172
     - 0
     - +0.096 (60 ps uncertainty)
     - 50
     - 0
     - 970,096
     - `150 MHz speed grade <speed_grade_150.rst>`_
   * - 16
     - as run 15, one tie cell for every eight spare inputs
     - GDS and views after the timing ECO, whole sign-off (release 1.3)
     - +0.383
     - 0
     - +0.113 (60 ps uncertainty)
     - 35 (0)
     - 0
     - 970,298
     - `150 MHz speed grade <speed_grade_150.rst>`_, `Release 1.3 <release_1_3.rst>`_
   * - 16a
     - as run 16 with A's netlist (39,031 cells)
     - routed, flow's own report only
     - -0.023 (flow)
     - not read
     - not read
     - 138 (0)
     - 0
     - not read
     - `150 MHz speed grade <speed_grade_150.rst>`_
   * - 17
     - run 16's routed layout, timing ECO with a hold margin of 0.02 ns
     - GDS and views after the timing ECO, whole sign-off (release 1.3.1)
     - +0.383
     - 0
     - +0.112 (60 ps uncertainty)
     - 35 (0)
     - 0
     - 966,475
     - `150 MHz speed grade <speed_grade_150.rst>`_, `Release 1.3.1 <release_1_3_1.rst>`_
   * - 18
     - revision E, 12 lanes, 36,548 cells (sign-off's count), laid out anew in A's outline, ECO at 0.02 ns
     - GDS after the timing ECO, whole sign-off
     - +0.738
     - 0
     - +0.109 (60 ps uncertainty)
     - 122 (0)
     - 0
     - 940,975
     - `Revision E <revision_e.rst>`_
   * - 19
     - as run 18, with the port-buffer hook
     - GDS and views after the timing ECO, whole sign-off (release 1.4)
     - +0.762
     - 0
     - +0.109 (60 ps uncertainty)
     - 122 (0)
     - 0
     - 940,973
     - `Revision E <revision_e.rst>`_
   * - 20
     - compact derivative, D's RTL, 12 lanes, 39,125 cells (sign-off's count), in the 2,060 x 1,360 um slot, ECO at 0.02 ns
     - GDS and views after the timing ECO, whole sign-off
     - +0.570
     - 0
     - +0.094 (60 ps uncertainty)
     - 265 (0)
     - 0
     - 953,620
     - `Compact derivative <compact_derivative.rst>`_
   * - 21
     - as run 20, each frame-store bit at one level
     - global route judged; routed, not read
     - +0.80 (flow, global route)
     - not read
     - not read
     - 694 (0)
     - 0
     - not read
     - `Compact derivative <compact_derivative.rst>`_
   * - 22
     - as run 21, buffer-8 repeaters
     - global route judged; routed, not read
     - +0.74 (flow, global route)
     - not read
     - not read
     - 236 (0)
     - 0
     - not read
     - `Compact derivative <compact_derivative.rst>`_
   * - 23
     - as run 22, buffer-8 drivers and the bus nets kept from the repair
     - GDS and views after the timing ECO, whole sign-off (release 1.5)
     - +0.494
     - 0
     - +0.112 (60 ps uncertainty)
     - 236 (0)
     - 0
     - 959,430
     - `Compact derivative <compact_derivative.rst>`_, `Release 1.5 <release_1_5.rst>`_
   * - 24
     - as run 23, the inner bits' cells off the bus in the band's top
     - global route judged; routed, not read
     - not read
     - not read
     - not read
     - 996 after the repairs (0)
     - not read
     - not read
     - `Compact derivative <compact_derivative.rst>`_
   * - 25
     - revision F, 12 lanes on four 512x64 banks, 33,845 cells
     - GDS and views after the timing ECO, whole sign-off
     - +0.534
     - 0
     - +0.085 (60 ps uncertainty)
     - 0 (0)
     - 0
     - 833,976
     - `Revision F <revision_f.rst>`_, `Release 1.6 <release_1_6.rst>`_
   * - 26
     - A's sources with the image count's patch, 12 lanes, 39,123 cells
     - GDS and views, whole sign-off at the release bars (release 1.7)
     - +0.659
     - 0
     - +0.100
     - 17 (not counted)
     - 0
     - 930,989
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 26b
     - run 26, revision B ECO
     - GDS and views, whole sign-off at the release bars (release 1.7)
     - +0.668
     - 0
     - +0.080 (60 ps uncertainty)
     - incremental
     - 0
     - 931,502
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 27
     - run 26b, revision C ECO, 39,087 cells
     - GDS and views, whole sign-off at the release bars (release 1.7)
     - +0.652
     - 0
     - +0.080 (60 ps uncertainty)
     - incremental
     - 0
     - 934,022
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 28
     - run 27, revision D metal-only ECO
     - GDS and views, whole sign-off at the release bars (release 1.7)
     - +0.652
     - 0
     - +0.080 (60 ps uncertainty)
     - incremental
     - 0
     - 934,022
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 29
     - the grade from A's sources, 39,146 cells
     - GDS and views after the timing ECO, whole sign-off at 6.666 ns
     - +0.277
     - 0
     - +0.094 (60 ps uncertainty)
     - 114 (not counted)
     - 0
     - 954,578
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 30
     - revision E with its image count's patch, 36,483 cells
     - GDS and views after the timing ECO, whole sign-off
     - +0.526
     - 0
     - +0.106 (60 ps uncertainty)
     - 133 (not counted)
     - 0
     - 935,147
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 31
     - the compact derivative from D's sources, 39,077 cells
     - GDS and views after the timing ECO, whole sign-off
     - +0.697
     - 0
     - +0.099 (60 ps uncertainty)
     - 46 (not counted)
     - 0
     - 954,672
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 32
     - revision F with the image count's patch, 33,855 cells
     - GDS and views after the timing ECO, whole sign-off
     - +0.666
     - 0
     - +0.104 (60 ps uncertainty)
     - 5 (not counted)
     - 0
     - 835,422
     - `Image count <image_count.rst>`_, `Release 1.7 <release_1_7.rst>`_
   * - 7
     - 12 lanes, 35,525 cells
     - GDS and views
     - +0.484
     - 0
     - +0.087
     - 3,754 (57)
     - 0
     - 888,158
     - `Channel mouths <channel_mouths.rst>`_
   * - 5a
     - as run 5, no SRAM clock lead
     - GDS
     - +0.551
     - 0
     - +0.055
     - 4,181 (60)
     - 0
     - 875,706
     - `SRAM clock lead <sram_clock_lead.rst>`_

Up to run 8 every run routed with global route overflow in the north channel. `North channel
congestion <north_channel_congestion.rst>`_ and `North channel overflow
<north_channel_overflow.rst>`_ give its cause, which lies in the placement of the frame-store
stages. Run 9 clears the channel and is the signed-off base layout. Runs 10 and 11 add an antenna
diode at every input. Run 12 adds the flow's corrected parasitics and hold repair after routing,
and it is the layout of release 1.0, signed off at the release bars in both revisions.
Run 13 is revision C, the functional ECO on run 12b's routed database, and with runs 12 and 12b
it makes release 1.1. Run 14 is revision D, the metal-only ECO on run 13's routed database, and
with runs 12, 12b and 13 it makes release 1.2. Runs 15 and 16 lay out A's RTL anew as the 150 MHz
speed grade in A's outline, and run 16 joins runs 12 to 14 in release 1.3. The grade's figures are
the sign-off's at 6.666 ns, with the grade's own uncertainties. Runs 18 and 19 lay out revision E anew
in A's outline, and run 19 joins runs 12 to 14 and 17 in release 1.4. Runs 20 to 24 lay out D's RTL
anew as the compact derivative in the chip's smaller slot, and run 23 joins runs 12 to 14, 17 and
19 in release 1.5. Run 25 is revision F, and
joins them in release 1.6. Runs 26 to 32 lay out every level again from the image count's
patches, with A in its released die, and make release 1.7. Their overflow is the global route's
total after the repairs, and the edges short of real tracks were not counted.
