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
says otherwise. Hold, overflow and DRC need a clock tree and routing, which
no run in this table reached, so they are given as a dash. Area is the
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

2. Studies
==========

The throughput study that sets ``ENTRIES`` is recorded in "Entries study".
