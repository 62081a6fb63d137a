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

2. Studies
==========

The throughput study that sets ``ENTRIES`` is recorded in "Entries study".

``runs/signoff.csv`` holds the main figures of runs R21 and R22, as
``signoff run --record`` wrote them.

3. RTL freeze
=============

The RTL of both levels is frozen at commit f4dabe9, whose RTL runs R14 to
R23 were built from. The runs of the new outline called for no change to
the RTL: the band, the bank's outline, the scan pins and the repair
settings closed the top's timing. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test, and is listed
here with it.
