.. ---------------------------------------------------------------------------
.. runs.rst  Table of the implementation runs
.. ---------------------------------------------------------------------------

==================
gulbarga-pfe runs
==================

1. Runs
=======

Every run that decided something is listed below, newest last. Slacks are
setup slacks at the SS corner (952 ps, 30 ps uncertainty, 5% derates) from
the flow's own timer, after placement with ideal clocks unless the stage
says otherwise. Hold is at the FF corner from the clock tree on. A dash
marks a figure that the stage does not give. Area is the
standard-cell area of the level (scan flops and taps included) against its
rows, with the starting utilization in parentheses. The source column gives
the commit whose files the run used, or the commit that the run's change
went into.

The commits that the source column names for runs R24 to R54 (3deb200,
d8f5681, 7db87ad, 48a25a3, 40667e1, 55fa7eb, 56e91b9, da99c4a, 079a3aa)
belong to a working history that was not kept. Their files in their last
state are those of commit 50c27bc (flow, constraints and configurations)
and 9958e28 (RTL). Run R55, one ``make signoff`` of commit 6a16df7 from a
fresh clone, was stopped during the bank's synthesis for lack of session
time and gave no result. Run R56, ``make signoff`` of commit 61fc795,
rebuilt both levels from the kept history and came to the figures of runs
R26 and R50 (run record "Release runs"). Runs R57 to R67 were made on
copies of commit 61fc795 with the changes that the run record "Reduced
revision" lists, at 4 threads (the trial detailed route of R64 at 8),
outside ``make``. Runs R70 to R87 and R89 to R93 were made in the same way on a copy of
commit 299675e with the base and the reduced floorplan of run R68 (trial
routes and ECO stages at 8 threads); the run record "Reduced revision"
lists their changes. Runs R95 to R108 and R111 are listed there as well,
and R94 in "Release runs". R112 to R116 ran in clones that held the bank
and base top of R94, with ``make -o`` keeping them.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 10 9 10 6 7 5 18 22

   * - Run
     - Source
     - Level
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - before 49fb403, 80 entries
     - bank
     - synthesis
     - -7
     - --
     - --
     - --
     - --
     - 68,432 cells, 9,343 um2
     - First synthesis and trial placement
   * - R01
     - before 49fb403, 80 entries
     - top
     - synthesis
     - +1
     - --
     - --
     - --
     - --
     - 31,631 cells, 4,288 um2
     - First synthesis and trial placement
   * - R02
     - before 49fb403, 80 entries
     - bank
     - placement
     - -528
     - -2,307
     - --
     - --
     - --
     - 10,181 um2 (62.4%)
     - First synthesis and trial placement
   * - R02
     - before 49fb403, 80 entries
     - top
     - placement
     - -583
     - -397
     - --
     - --
     - --
     - 4,653 um2 (35.9%)
     - First synthesis and trial placement
   * - R03
     - 49fb403, 76 entries
     - bank
     - placement
     - +19.3
     - 0
     - --
     - --
     - --
     - 9,649 um2 (61.6%)
     - Top placement closure
   * - R03
     - 49fb403
     - top
     - placement
     - -500.6
     - -251.6
     - --
     - --
     - --
     - 4,715 um2 (24.7%)
     - Top placement closure
   * - R04
     - 35c8123
     - top
     - placement
     - -51.2
     - -15.8
     - --
     - --
     - --
     - 24.7%
     - Top placement closure
   * - R05
     - 35c8123 with the new bank
     - top
     - placement
     - -442.4
     - -226.5
     - --
     - --
     - --
     - 4,729 um2 (24.8%)
     - Top placement closure
   * - R06
     - 5f751a1
     - top
     - placement
     - -1,710.1
     - -224.4
     - --
     - --
     - --
     - 4,737 um2 (24.8%)
     - Top placement closure
   * - R07
     - 20749f4
     - bank
     - placement
     - +35.2
     - 0
     - --
     - --
     - --
     - 8,915 um2 (56.9%)
     - Top placement closure
   * - R07
     - 20749f4
     - top
     - placement
     - -21.4
     - -4.9
     - --
     - --
     - --
     - 4,758 um2 (23.8%)
     - Top placement closure

   * - R08
     - 6c5d9af
     - bank
     - route
     - +13.7
     - 0
     - +6.9
     - 0
     - 0
     - routed
     - First clock tree and routing
   * - R08
     - 6c5d9af
     - top
     - global route
     - -95
     - --
     - -70
     - 1,093 nets on 1,021 tracks
     - --
     - density 0.70
     - First clock tree and routing
   * - R09
     - 6c5d9af with a centre region
     - top
     - global route
     - -98 (-486.8 placed)
     - -38.6
     - +3.4
     - 1,107 nets on 1,012 tracks
     - --
     - region dropped
     - First clock tree and routing

   * - R10
     - 9aacd66
     - bank
     - route
     - +31.5
     - 0
     - +10.6
     - 0
     - 0
     - 8,915 um2 (62.0%)
     - First clock tree and routing
   * - R10
     - same
     - top
     - global route
     - -70.7 (+10.8 placed)
     - -20.3
     - -75.1
     - 1,161 nets on 1,077 tracks
     - --
     - 4,762 um2 (25.5%)
     - First clock tree and routing
   * - R11
     - same, with a bank of 148.4 by 109.1 um
     - bank
     - route
     - +11.0
     - 0
     - +11.0
     - 0
     - 0
     - 8,910 um2 (62.5%)
     - First clock tree and routing
   * - R11
     - same, with a bank of 148.4 by 109.1 um
     - top
     - placement
     - -90.0
     - -0.7
     - --
     - --
     - --
     - 4,772 um2 (26.0%)
     - First clock tree and routing

   * - R12
     - 9aacd66, reduced outline
     - top
     - global route
     - -143.6 (-525.9 placed)
     - -67.4
     - +6.5
     - 1,963 nets on 1,539 tracks
     - --
     - 4,750 um2 (35.4%)
     - First clock tree and routing

   * - R13
     - 9aacd66
     - bank
     - sign-off
     - +31.5
     - 0
     - +10.6
     - 0
     - 0
     - parasitics failed
     - Bank sign-off, first run

   * - R14
     - 5ab2024, new outline
     - bank
     - route
     - +11.6 (+21.2 placed)
     - 0
     - +8.3
     - 0
     - 0
     - 8,913 um2 (62.4%)
     - Taller band and the first routed top
   * - R14
     - 5ab2024, new outline
     - top
     - global route
     - -68.0 (-43.4 placed)
     - -21.6
     - +10.3
     - 0
     - --
     - 4,797 um2 (14.0%)
     - Taller band and the first routed top
   * - R15
     - same, scan pins above their banks
     - top
     - global route
     - -112.8 (-4.3 placed)
     - -30.4
     - +1.0
     - 0
     - --
     - 4,797 um2 (14.0%)
     - Taller band and the first routed top
   * - R16
     - same, SLVT open to repair
     - top
     - global route
     - -35.5 (+20.0 placed)
     - -0.7
     - -111.5
     - 0
     - --
     - 4,797 um2 (14.0%)
     - Taller band and the first routed top
   * - R17
     - 5ab2024 to ad0e132
     - top
     - route, GDS
     - +0.2 (+23.9 placed)
     - 0
     - +9.5
     - 0
     - 0
     - 4,797 um2 (14.0%)
     - Taller band and the first routed top
   * - R18
     - 5ab2024 (bank of R14)
     - bank
     - sign-off
     - +11.6
     - 0
     - +8.3
     - 0
     - 0
     - clocks failed (slew at TT)
     - Sign-off of the new outline
   * - R19
     - 744acab
     - bank
     - route, GDS
     - +20.4 (+21.2 placed)
     - 0
     - +8.7
     - 0
     - 0
     - 8,913 um2 (62.4%)
     - Sign-off of the new outline
   * - R19
     - 744acab
     - top
     - route, ECO, GDS
     - +13.2 (-11.1 before the ECO, +57.8 placed)
     - 0
     - +10.0
     - 0
     - 0
     - 4,780 um2 (13.9%)
     - Sign-off of the new outline
   * - R21
     - 744acab (bank of R19)
     - bank
     - sign-off
     - +27.4
     - 0
     - +11.4
     - 0
     - 0
     - rtl open, 5 stale rows
     - Sign-off of the new outline
   * - R22
     - 81f32f9 (top of R19)
     - top
     - sign-off
     - +2.8
     - 0
     - +9.8
     - 0
     - 0
     - ir, electrical, gatesim failed
     - Sign-off of the new outline
   * - R20
     - ad0e132, reduced outline
     - top
     - global route
     - -126.4 (+38.6 placed)
     - -17.5
     - +11.0
     - 0
     - --
     - 4,784 um2 (16.8%)
     - Sign-off of the new outline
   * - R23
     - 744acab, reduced outline
     - top
     - global route
     - +0.1 (+29.7 placed)
     - 0
     - +12.5
     - 0
     - --
     - 4,767 um2 (16.8%)
     - Sign-off of the new outline
   * - R24
     - 3deb200, bank M2-M5
     - bank
     - route
     - +8.6 (-6.9 global route)
     - 0
     - +10.8
     - 0
     - 0
     - 8,913 um2 (61.9%)
     - "Band at 15% of the height"
   * - R25
     - 3deb200, north span 22 um
     - bank
     - global route
     - -32.9
     - -1.5
     - +9.9
     - 0
     - --
     - 8,913 um2 (61.9%)
     - "Band at 15% of the height"
   * - R26
     - 3deb200
     - bank
     - route, GDS
     - +12.0 (-14.4 global route)
     - 0
     - +10.8
     - 0
     - 0
     - 8,883 um2 (61.7%)
     - "Band at 15% of the height"
   * - R27
     - 3deb200, band 15%, density 0.70
     - top
     - global route
     - -171.1 (-265.4 placed)
     - -81.1
     - +1.9
     - 32
     - --
     - 4,754 um2 (25.6%)
     - "Band at 15% of the height"
   * - R28
     - band 15%, density 0.90
     - top
     - global route
     - -76.2 after the tree (-31.1 placed)
     - -25.4
     - +3.5
     - 14,700
     - --
     - 4,754 um2 (25.6%)
     - "Band at 15% of the height"
   * - R29
     - band 15%, unit regions
     - top
     - placement
     - --
     - --
     - --
     - --
     - --
     - legalisation failed
     - "Band at 15% of the height"
   * - R30
     - band 15.5%, density 0.80
     - top
     - global route
     - -98.1 after the tree (-30.8 placed)
     - -36.2
     - +4.5
     - 9,635
     - --
     - 4,756 um2 (24.6%)
     - "Band at 15% of the height"
   * - R31
     - band 15%, no channel rows
     - top
     - global route
     - -96.6 after the tree (-63.3 placed)
     - -33.0
     - +9.1
     - over 38,000
     - --
     - 4,738 um2 (25.7%)
     - "Band at 15% of the height"
   * - R32
     - band 17.7%, channels 6.504 um
     - top
     - global route
     - -139.5 (+21.3 placed)
     - -45.8
     - +4.8
     - 0
     - --
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R33
     - R32, tree for timing; density 0.70
     - top
     - global route
     - -776.3; -136.5
     - -793.0; -53.1
     - +3.5; +6.3
     - 0
     - --
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R34
     - R32 routed
     - top
     - route
     - -139.5 at global route
     - --
     - --
     - 0
     - 51
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R35
     - band 24.7%, for comparison
     - top
     - route
     - +21.9 at global route (+46.0 placed)
     - 0
     - +11.2
     - 0
     - 52
     - 4,791 um2 (14.1%)
     - "Band at 15% of the height"
   * - R36
     - R32, M6 kept off the bank edges by the top
     - top
     - route
     - -110.9 at global route
     - -37.1
     - +11.9
     - 0
     - 144
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R37
     - M6 strip in the bank's abstract
     - top
     - route
     - -91.2 (-116.0 at global route)
     - -11.8
     - -30.1
     - 0
     - 0
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R39
     - d8f5681, density 0.90
     - top
     - route, ECO, GDS
     - -24.8 (-36.7 routed, -20.0 global route, +13.0 placed)
     - -0.3
     - +9.9
     - 0
     - 0
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R40
     - d8f5681 at 8 threads
     - top
     - route, ECO, GDS
     - -24.8, as R39
     - -0.3
     - +9.9
     - 0
     - 0
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R38
     - working tree of 3deb200 to 7db87ad
     - bank
     - sign-off
     - +12.0
     - 0
     - +10.8
     - 0
     - 0
     - stopped in the timing audit; 26 checks passed
     - "Open sign-off items of R21 and R22"
   * - R41
     - d8f5681 (top of R40)
     - top
     - sign-off, --only
     - --
     - --
     - --
     - --
     - --
     - ir 0.62% and 0.56%; electrical open
     - "Open sign-off items of R21 and R22"
   * - R42
     - 48a25a3, slew margin at global route
     - top
     - global route
     - -99.1 (+4.9 placed)
     - -23.8
     - +6.6
     - 0
     - --
     - 4,766 um2 (21.6%)
     - "Band at 15% of the height"
   * - R43
     - R39 with the tree's own branches, 6 threads
     - top
     - route, ECO, GDS
     - +5.0 (-18.9 global route)
     - 0
     - +9.8
     - 0
     - 0
     - 4,763 um2 (21.6%)
     - "Band at 15% of the height"
   * - R44
     - R43's tree on 48a25a3
     - top
     - global route
     - -77.4 (+14.3 after the tree)
     - -18.0
     - +10.9
     - 0
     - --
     - 4,766 um2 (21.6%)
     - "Band at 15% of the height"
   * - R45
     - R44 with the floor at -120 ps
     - top
     - route, ECO
     - -54.0 (-67.5 routed)
     - -15.8
     - +9.1
     - 0
     - 0
     - 4,766 um2 (21.6%)
     - "Band at 15% of the height"
   * - R46
     - 40667e1, repairs of limits in the ECO stage
     - top
     - route, ECO, GDS
     - -19.3 (-21.6 routed, -18.9 global route)
     - -0.03
     - +9.8
     - 0
     - 0
     - 4,766 um2 (21.6%)
     - "Band at 15% of the height"
   * - R48
     - 40667e1, ECO margin 25 ps
     - top
     - route, ECO, GDS
     - -11.3
     - -0.5
     - +9.7
     - 0
     - 0
     - 4,766 um2 (21.6%)
     - "Band at 15% of the height"
   * - R49
     - 55fa7eb, two ECO rounds
     - top
     - route, ECO, GDS
     - +22.9
     - 0
     - +10.2
     - 0
     - 0
     - 4,766 um2 (21.6%)
     - "Band at 15% of the height"
   * - R50
     - 56e91b9, scan enable repaired
     - top
     - route, ECO, GDS
     - +21.4
     - 0
     - +10.2
     - 0
     - 0
     - 4,766 um2 (21.6%)
     - "Band at 15% of the height"
   * - R51
     - 40667e1 (bank of R26)
     - bank
     - sign-off
     - +18.3
     - 0
     - +10.4
     - 0
     - 0
     - SIGNOFF PASS
     - "Open sign-off items of R21 and R22"
   * - R52
     - da99c4a (top of R50)
     - top
     - sign-off
     - +15.8
     - 0
     - +8.3
     - 0
     - 0
     - FAIL on levels alone; 28 checks passed
     - "Open sign-off items of R21 and R22"
   * - R53
     - da99c4a, reduced outline
     - top
     - global route
     - -127.5 after the tree
     - -73.8
     - +1.9
     - over 7,300 edges
     - --
     - 6,392 um2 (37.9%)
     - "Reduced revision"
   * - R54
     - 079a3aa (top of R50)
     - top
     - sign-off
     - +15.8
     - 0
     - +8.3
     - 0
     - 0
     - SIGNOFF PASS
     - "Open sign-off items of R21 and R22"
   * - R56
     - 61fc795, ``make signoff``
     - both
     - sign-off
     - +18.3 bank, +21.4 top (flow)
     - 0
     - +10.4 bank, +10.2 top
     - 0
     - 0
     - bank SIGNOFF PASS; top errored for want of the bank's typical view; reduced failed at global route
     - "Release runs"
   * - R57
     - 61fc795 copy, wide centre channel, base places
     - top
     - global route, reduced
     - -73.6 after the tree
     - --
     - --
     - 220%, 778 edges
     - --
     - --
     - "Reduced revision"
   * - R58
     - 61fc795 copy, new placement
     - top
     - global route, reduced
     - -117.5 after the tree
     - --
     - --
     - 293%, 4,298 edges
     - --
     - --
     - "Reduced revision"
   * - R59
     - 61fc795 copy, wide channel, new placement
     - top
     - global route, reduced
     - -39.4 after the tree
     - --
     - --
     - 181%, 460 edges
     - --
     - --
     - "Reduced revision"
   * - R60
     - as R59, banks 1.6 um lower, density 0.90
     - top
     - global route, reduced
     - +3.3 after the tree
     - --
     - --
     - 155%, 35 edges
     - --
     - --
     - "Reduced revision"
   * - R61
     - as R60, density 0.85
     - top
     - global route, reduced
     - -80.5 after the tree
     - --
     - --
     - 151%, 21 edges
     - --
     - --
     - "Reduced revision"
   * - R62
     - as R60, density 0.80
     - top
     - global route, reduced
     - -0.8 after the tree
     - --
     - --
     - 355%, 4,417 edges
     - --
     - --
     - "Reduced revision"
   * - R63
     - as R60, density 0.75
     - top
     - global route, reduced
     - -156.0 at global route
     - --
     - --
     - 0; no pin access
     - --
     - --
     - "Reduced revision"
   * - R64
     - as R59, banks 1.536 um lower, density 0.75
     - top
     - global route, reduced
     - -428.2 at global route
     - --
     - --
     - 0; 7,967 router faults
     - --
     - --
     - "Reduced revision"
   * - R65
     - as R64, density 0.85
     - top
     - global route, reduced
     - +4.3 after the tree
     - --
     - --
     - first route overflowed
     - --
     - --
     - "Reduced revision"
   * - R66
     - as R57, banks 1.536 um lower
     - top
     - global route, reduced
     - -27.8 after the tree
     - --
     - --
     - 161%, 336 edges
     - --
     - --
     - "Reduced revision"
   * - R67
     - as R66, density 0.80
     - top
     - global route, reduced
     - -866.8 at global route
     - --
     - --
     - 0
     - --
     - --
     - "Reduced revision"
   * - R68
     - bc0eec0, ``make signoff``
     - both
     - sign-off
     - +18.3 bank, +15.8 top
     - 0
     - +10.4 bank, +8.3 top
     - 0
     - 0
     - bank and base top SIGNOFF PASS; reduced failed at global route
     - "Release runs"
   * - R69
     - bc0eec0, top alone on R68's files
     - top
     - sign-off
     - +15.8
     - 0
     - +8.3
     - 0
     - 0
     - FAIL on levels alone; 27 checks passed
     - "Release runs"
   * - R70
     - 299675e copy, R68's reduced tree, nets over 60 um held to M6 and M7
     - top
     - reduced
     - -529.8 at global route
     - --
     - -76.8
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R71
     - as R70, nets over 40 um
     - top
     - reduced
     - -596.0 at global route
     - --
     - -111.0
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R72
     - as R70, nets over 100 um
     - top
     - reduced
     - -573.1 at global route
     - --
     - -120.5
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R73
     - 299675e copy, band pressed in height, legalised
     - top
     - reduced
     - -210.5 at global route
     - --
     - -24.6
     - 0 at first route; repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R74
     - as R73, nets over 60 um on M6 and M7
     - top
     - reduced
     - -293.8 at global route
     - --
     - -26.9
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R75
     - band pressed, timed global placement, nets over 60 um on M6 and M7
     - top
     - reduced
     - -451.6 at global route
     - --
     - -58.8
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R76
     - as R73, base's buffers kept before routing
     - top
     - reduced
     - -154.1 after repair
     - --
     - -108.8
     - 0
     - --
     - --
     - "Reduced revision"
   * - R77
     - as R76, nets over 60 um on M6 and M7
     - top
     - reduced
     - -284.1 after repair
     - --
     - -18.4
     - 0, routed anew
     - --
     - --
     - "Reduced revision"
   * - R78
     - R56's placement, base's buffers kept
     - top
     - reduced
     - -464.7 at global route
     - --
     - -120.5
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R79
     - as R73, centre channel of 29.16 um
     - top
     - reduced
     - -239.7 at global route
     - --
     - -70.7
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R80
     - as R79, nets over 60 um on M6 and M7
     - top
     - reduced
     - -303.2 at global route
     - --
     - -114.6
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R81
     - as R79, base's buffers kept
     - top
     - reduced
     - -324.8 at global route
     - --
     - -75.9
     - repair overflowed
     - --
     - --
     - "Reduced revision"
   * - R82
     - R73's tree, no repair at global route, trial detailed route
     - top
     - reduced
     - -127.7 routed
     - --
     - -33.3
     - 0
     - 0
     - --
     - "Reduced revision"
   * - R83
     - flow's ECO stage on R82
     - top
     - reduced
     - --
     - --
     - --
     - --
     - 26,609
     - --
     - "Reduced revision"
   * - R84
     - ECO stage on R82 without repair_design and useful skew
     - top
     - reduced
     - -173.2 after ECO
     - --
     - +4.3
     - --
     - 0; 39 slew faults
     - --
     - "Reduced revision"
   * - R85
     - R73's tree, global route repair without repair_design
     - top
     - reduced
     - -208.4 after repair
     - --
     - +2.0
     - 0
     - --
     - --
     - "Reduced revision"
   * - R86
     - as R85, reachable-ends setting, trial detailed route
     - top
     - reduced
     - -141.2 routed
     - --
     - -8.4
     - 0
     - 0
     - --
     - "Reduced revision"
   * - R87
     - ECO stage of R84 on R86
     - top
     - reduced
     - --
     - --
     - --
     - --
     - 39; extraction stopped
     - --
     - "Reduced revision"
   * - R88
     - a36ba38, ``make final-top-reduced``
     - top
     - reduced
     - -208.4 after repair
     - --
     - +2.0
     - 0
     - --
     - stopped at the gate of detailed routing
     - "Reduced revision"
   * - R89
     - flow's ECO stage on R82, limit repair without margin, no useful skew
     - top
     - reduced
     - --
     - --
     - --
     - --
     - 48,652 after five router passes; stopped
     - --
     - "Reduced revision"
   * - R90
     - as R89 with useful skew
     - top
     - reduced
     - --
     - --
     - --
     - --
     - 50,137 after five router passes; stopped
     - --
     - "Reduced revision"
   * - R91
     - finish of R84, pins, equivalence, ``signoff run --only``
     - top
     - sign-off, reduced
     - -209.8 (sign-off)
     - -21.5
     - +9.0
     - --
     - 0; 46 slew faults
     - frozen passed; slack and electrical failed
     - "Reduced revision"
   * - R92
     - R73's tree, nets of the 300 worst paths held to M4 to M7
     - top
     - reduced
     - -262.7 at second global route
     - --
     - -69.1
     - --
     - --
     - --
     - "Reduced revision"
   * - R93
     - sign-off command's whole run on R91's layout
     - top
     - sign-off, reduced
     - -209.8
     - -21.5
     - +9.0
     - --
     - 0
     - 26 checks passed; slack, electrical, levels and record failed
     - "Reduced revision"
   * - R94
     - 18ed2f4, ``make signoff``
     - both
     - sign-off
     - +18.3, +15.8
     - --
     - +10.4, +8.3
     - 0
     - 0
     - bank and base top SIGNOFF PASS; reduced stopped at the gate
     - "Release runs"
   * - R95
     - 299675e copy, router's routed repair on R82
     - top
     - reduced
     - -60.7 after ECO
     - --
     - +3.1
     - --
     - 0
     - 40 slew pins
     - "Reduced revision"
   * - R96
     - as R95, launchers one buffer earlier
     - top
     - reduced
     - -68.4 after ECO
     - --
     - +2.0
     - --
     - 0
     - slower
     - "Reduced revision"
   * - R97
     - as R95 at high effort
     - top
     - reduced
     - -60.7 after ECO
     - --
     - +3.1
     - --
     - 0
     - as R95
     - "Reduced revision"
   * - R98
     - routed repair on R86
     - top
     - reduced
     - -140.6
     - --
     - --
     - --
     - --
     - stalled, stopped
     - "Reduced revision"
   * - R99
     - R82's late nets held short, trial route
     - top
     - reduced
     - -104.9 routed
     - --
     - -50.2
     - 0
     - 0
     - global route -189.9
     - "Reduced revision"
   * - R100
     - routed repair on R99
     - top
     - reduced
     - -34.5 after ECO
     - --
     - -25.0
     - --
     - 0
     - --
     - "Reduced revision"
   * - R101
     - ba9f4fd trial state, late nets held, routed repair
     - top
     - reduced
     - -18.1 after ECO
     - -2.2
     - +4.4
     - 0
     - 0
     - sign-off -40.3
     - "Reduced revision"
   * - R102
     - R101, ten paths an end
     - top
     - reduced
     - -44.2 after ECO
     - --
     - --
     - 0
     - 0
     - --
     - "Reduced revision"
   * - R103
     - R101, ends within +50 ps
     - top
     - reduced
     - -38.7 after ECO
     - --
     - +2.6
     - 0
     - 0
     - --
     - "Reduced revision"
   * - R104
     - routed repair again on R101
     - top
     - reduced
     - -18.1
     - --
     - --
     - --
     - --
     - no gain, stopped
     - "Reduced revision"
   * - R105
     - R101, constraints on extracted wires
     - top
     - reduced
     - -23.4 after ECO
     - --
     - +7.3
     - 0
     - 0
     - sign-off -17.6, 7 slew pins
     - "Reduced revision"
   * - R106
     - R105, constraints again at global route
     - top
     - reduced
     - -45.6 after ECO
     - --
     - +10.0
     - 0
     - 0
     - --
     - "Reduced revision"
   * - R107
     - R105, credit loop held as well
     - top
     - reduced
     - -48.0 after ECO
     - --
     - +10.0
     - 0
     - 0
     - --
     - "Reduced revision"
   * - R108
     - R105, 1.1 times the span plus 5 um
     - top
     - reduced
     - -16.1 after ECO
     - --
     - +10.3
     - 0
     - 0
     - sign-off -15.6, 7 slew pins
     - "Reduced revision"
   * - R109
     - ba9f4fd, ``make final-top-reduced``
     - top
     - reduced
     - -16.1 after ECO
     - -1.2
     - +10.3
     - 0
     - 0
     - pins and equivalence pass
     - "Reduced revision"
   * - R110
     - ba9f4fd, ``make signoff-pfe_top-reduced``
     - top
     - sign-off, reduced
     - -15.6
     - -0.17
     - +8.6
     - --
     - 0
     - 27 passed; slack and electrical failed
     - "Reduced revision"
   * - R111
     - R109's layout and ECO database, trials T1 to T8
     - top
     - reduced, trim trials
     - -15.7 to +1.3 on sign-off's parasitics
     - --
     - +1.5
     - 0
     - 0
     - router's extraction 23 ps off at the banks
     - "Reduced revision"
   * - R112
     - 8ce4c6a, ``make final-top-reduced``
     - top
     - reduced, trim
     - -0.5 on sign-off's parasitics
     - --
     - +1.5
     - 0
     - 0
     - best of 8 rounds
     - "Reduced revision"
   * - R113
     - 9464c0e, ``make final-top-reduced``
     - top
     - reduced, trim
     - +1.2 on sign-off's parasitics
     - 0
     - +1.4
     - 0
     - 0
     - pins, equivalence, port clocks pass; flat timing -15.3 on the router's extraction
     - "Reduced revision"
   * - R114
     - R113's layout, ``make signoff-pfe_top-reduced``
     - top
     - sign-off, reduced
     - +1.4
     - 0
     - +1.4 (FF)
     - --
     - 0
     - 28 passed; levels failed on a rewritten bank GDS
     - "Reduced revision"
   * - R115
     - a308496, finish stage on R113's trim database
     - top
     - reduced, finish
     - +0.16 on sign-off's parasitics
     - 0
     - +1.4
     - --
     - --
     - same DEF as R113; flat timing +1.6 passes; hand-off of 9 files
     - "Reduced revision"
   * - R116
     - R113's layout, ``signoff run`` again, R94's bank GDS
     - top
     - sign-off, reduced
     - +1.4
     - 0
     - +1.4 (FF)
     - --
     - 0
     - SIGNOFF PASS, 29 passed
     - "Reduced revision"
   * - R117
     - 34d1acb bank sources (76 entries, checks armed by any reset)
     - bank
     - GDS; ``rtl`` check
     - +12.0 (flow)
     - 0
     - +10.8 (flow)
     - 0
     - 0
     - ``rtl`` PASS with the waiver on ``u_issue.delay_lane*`` alone,
       10,421 registers proved
     - "Sequential rate"
   * - R118
     - fec69bd, 80 entries
     - bank
     - global route
     - -25.1
     - --
     - --
     - 0
     - --
     - stopped at the floor of -20 ps; 68.3% at placement
     - "Sequential rate"
   * - R119
     - as R118, queue gate enables taken off the tail compare
     - bank
     - global route
     - -30.2
     - --
     - --
     - 0
     - --
     - worst paths move to the entries' gate enables
     - "Sequential rate"
   * - R120
     - as R119, repair's price of area raised
     - bank
     - global route
     - -37.0
     - --
     - --
     - 0
     - --
     - 77.7% after repair; 80 entries withdrawn
     - "Sequential rate"
   * - R121
     - 18ed2f4 (the bank of R94), current machine
     - bank
     - global route
     - -11.6
     - --
     - --
     - 0
     - --
     - baseline for R118 to R120
     - "Sequential rate"
   * - R122
     - 96a37f3, six-term bank hash
     - top
     - ECO
     - -82.9 at route
     - --
     - -10.1 at route
     - --
     - 48
     - ECO's detailed route left 48 faults at the arbiter; extraction refused
     - "Sequential rate"
   * - R123
     - 96a37f3 with the first bank hash (trial)
     - top
     - GDS
     - -26.3 at global route
     - --
     - --
     - 0
     - 0
     - the current flow closes the base top with the first hash
     - "Sequential rate"
   * - R124
     - 694c975, nine-term shifted-sum hash (trial)
     - top
     - global route
     - -151.8
     - --
     - --
     - 0
     - --
     - 911 more cells than R123; stopped at the floor of -120 ps
     - "Sequential rate"
   * - R125
     - a488841, per-bit hash
     - top
     - GDS
     - +22.2 (flow); -4.2 at global route
     - 0
     - +11.9 (flow)
     - 0
     - 0
     - 29,060 cells, 985 fewer than R123
     - "Sequential rate"
   * - R126
     - a488841, reduced top on R125
     - top
     - reduced, GDS
     - +12.9 on sign-off's parasitics; -206.5 at global route
     - 0
     - +5.9
     - 0
     - 0
     - the ECO stage's routed repair closes it; the trim stage keeps its
       round 0
     - "Sequential rate"
   * - R127
     - 563db69, ``make signoff-pfe_bank``
     - bank
     - sign-off
     - --
     - --
     - --
     - --
     - --
     - cut off by the build machine's shutdown during the timing audit;
       ``mutants`` had failed at 25 of 30
     - "Sequential rate"
   * - R128
     - 563db69 layout inputs, clean build folder, another machine
     - all
     - GDS, own checks
     - +12.0, +22.2, +10.4
     - 0
     - +10.8, +11.9, +5.9
     - 0
     - 0
     - flow figures of R117, R125 and R126 again; the 12 own checks pass
     - "Sequential rate"
   * - R129
     - 71f83b5, ``make signoff-pfe_bank`` on R128
     - bank
     - sign-off
     - +18.3 (sign-off's timer)
     - 0
     - +10.4
     - --
     - 0
     - SIGNOFF PASS, 28 passed; mutants 29 of 30 and 18 of 20; IR 0.40%;
       134 minutes
     - "Sequential rate"
   * - R130
     - 71f83b5, ``make signoff-pfe_top`` on R128
     - top
     - sign-off
     - --
     - --
     - --
     - --
     - --
     - cut off by the machine's shutdown during the timing audit, with no
       verdict; the checks that had ended passed
     - "Sequential rate"
   * - R131
     - 71f83b5, ``make signoff-pfe_top-reduced`` on R128
     - top
     - reduced, sign-off
     - --
     - --
     - --
     - --
     - --
     - cut off by the same shutdown, with no verdict
     - "Sequential rate"
   * - R132
     - 71f83b5, CI in a fresh clone, empty HOME
     - all
     - CI
     - --
     - --
     - --
     - --
     - --
     - 30 of 30 steps passed in 29 minutes, beside R129
     - --
   * - R133
     - 0d78c99 (layout inputs of 563db69), clean build folder, another
       machine
     - all
     - GDS, own checks, hand-off
     - +12.0, +22.2, +10.4
     - 0
     - +10.8, +11.9, +5.9
     - 0
     - 0
     - the figures of R128 again, in 40 minutes; the 12 own checks pass;
       ``make handoff handoff-pfe_top_reduced`` passes
     - "Sequential rate"
   * - R134
     - 0d78c99, sign-off of the bank on R133: the command of ``make
       signoff-pfe_bank`` with ``-j 6``
     - bank
     - sign-off
     - +18.3 (sign-off's timer)
     - 0
     - +10.4
     - --
     - 0
     - SIGNOFF PASS, 28 passed; the figures of R129 again; IR 0.40%;
       137 minutes
     - "Sequential rate"
   * - R135
     - 0d78c99, sign-off of the base top on R133
     - top
     - sign-off
     - +17.2 (sign-off's timer)
     - 0
     - +11.4
     - --
     - 0
     - SIGNOFF PASS, 29 passed; mutants 26 of 30 and 18 of 20; IR 1.54%
       and 1.60%; 76 minutes beside R136
     - "Sequential rate"
   * - R136
     - 0d78c99, sign-off of the reduced top on R133
     - top
     - reduced, sign-off
     - +10.4 (sign-off's timer)
     - 0
     - +6.0
     - --
     - 0
     - SIGNOFF PASS, 30 passed; frozen ports, logic and pin order
       unchanged; IR 1.54% and 1.61%; 83 minutes
     - "Sequential rate"
   * - R137
     - 0d78c99, CI in a fresh clone, empty HOME
     - all
     - CI
     - --
     - --
     - --
     - --
     - --
     - 30 of 30 steps passed in 19 minutes, beside R134
     - --

2. Studies
==========

The throughput study that sets ``ENTRIES`` is recorded in "Entries study".

``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote
in runs R134 to R136, the sign-off runs of the bank, the base top and the
reduced top on the layouts of run R133.

3. RTL freeze
=============

The RTL of both levels is frozen at commit f4dabe9, whose RTL runs R14 to
R23 were built from. The runs of the new outline called for no change to
the RTL: the band, the bank's outline, the scan pins and the repair
settings closed the top's timing. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test, and is listed
here with it.

The changes after the freeze are listed below, with their reasons.

=======  ===================================================  ==============================
Commit   Change                                               Reason
=======  ===================================================  ==============================
9958e28  The bank's checks start after the first reset of     gatesim of run R22 failed at
         8 cycles or more, behind SYNTHESIS; no cell          time 0 on every seed in
         changes                                              ``pfe_bank_queues``
9958e28  The entry arrays read by a run-time index have 128   review: reads past entry 75
         rows, the spare rows tied to an idle entry           gave X, which the equivalence
                                                              job took as a don't-care
fec69bd  The bank's checks are armed by any reset seen once   a reset of the documented 4
         the five reset flops from ``rst_n`` have been        cycles left every check of
         clocked; no cell changes                             the bank off
694c975  Bank hash of nine weighted shifted copies of the     sequential lines at 1987
         line address (after two withdrawn forms, 34d1acb     lines per 1000 cycles against
         and 96a37f3)                                         1995 (reference model)
a488841  The same bank hash computed as per-bit weights       R124: 911 more cells, top's
                                                              global route 152 ps short
=======  ===================================================  ==============================

