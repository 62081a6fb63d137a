.. ---------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ---------------------------------------------------------------------------

==================================
gulbarga-pfe design review
==================================

1. Method
=========

The implementation plan was reviewed against the requirements alone, before
any design work, by reviewers who had no part in the plan. They worked
concrete cases through it and kept only faults that they could show with a
failing case. The plan was then fixed. A second reading of the plan gave the
cases DR-12 to DR-17, and the changed plan was reviewed again in the same way
(section 3). Sections 4 and 5 cover the later changes of the floorplan, and
section 7 the change of the bank hash.

2. Findings
===========

The table below lists each finding, the fix that the specification took and
the test or run that covers it. Test names are runs of the top-level
testbench (gulbarga-pfe test plan) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - At 64 entries and a 190-cycle round trip an entry is held about 210
       cycles, so six banks free 6 x 64 / 210 = 1.83 lines a cycle, short of
       two.
     - serious
     - ``ENTRIES`` is the smallest value from 70 to 80 that sustains two lines
       a cycle in the reference model (Specification, section 9.2).
     - run record "Entries study"; run ``workload`` (FIGURE
       lines_per_kcycle, occupancy of each bank)
   * - DR-02
     - Lane 0 granted to ``u_bank0`` in cycle G and to ``u_bank2`` in G+2.
       With one cycle a hop both words reach the centre together and are
       ORed, so both requests are lost and a credit leaks. Landed reports
       collide alike.
     - serious
     - Each bank delays its insertion by the hops that it lacks, so every
       chain has one latency to the centre (Specification, section 3.3).
     - run ``chains``
   * - DR-03
     - Two tiles add sectors to two issued entries of one macro in one cycle,
       which needs two writes to a 1R1W macro. A merge in the cycle of a
       grant sends the old mask.
     - serious
     - The macro holds only fields fixed at allocation. Masks, priority and
       request state stay in flip-flops, and the request is locked from the
       cycle before its word is formed (Specification, sections 3.2 and 4).
     - run ``merges``; bank pipeline model
   * - DR-04
     - Tile A's line X allocates in stage 3 while tile B's lookup of X is in
       stage 2. B misses and allocates a second entry, so X's sectors are
       requested twice. A fill that frees an entry in the cycle a lookup hits
       it loses the merged tile.
     - serious
     - Stage 2 compares with the stage-3 lanes and forwards into their entry.
       Fills are applied before merges in the same cycle, and held hits are
       masked with the valid bits (Specification, section 3.2).
     - bank pipeline model; runs ``merges`` and ``overlap``
   * - DR-05
     - Four 40-byte rows at a 40-byte stride. The walker counts 8 sectors in
       5 lookups, the bank requests 5 and reports 5 landed, so the counts
       never match and the tile never retires.
     - serious
     - Each bank acknowledges every lookup with the sectors newly added to
       that tile, and a tile retires when done, acknowledged and landed
       equals accepted (Specification, section 3.1).
     - run ``shapes``
   * - DR-06
     - ``u_bank1`` is granted slice 7 in cycle 0, and its refreshed bid
       reaches the arbiter in cycle 5, so the same bid is granted again in
       cycles 1 to 4 and five credits are spent on one request.
     - serious
     - A busy bit for each bank and slot, set by a grant and cleared by the
       bank's answer (Specification, section 3.1).
     - credit scoreboard in every run; run ``starve`` (credit audit)
   * - DR-07
     - A bank's four oldest heads are all for slices with no credit. It bids
       them for about 190 cycles, its array fills, and the walker stops.
     - serious
     - A refused slice is marked dry until a credit for it returns, and the
       bidder offers the oldest heads that are not dry (Specification,
       section 3.2).
     - run ``starve``
   * - DR-08
     - A core reset in mid-traffic while credits are held. Credits return
       during and after the reset, so the credit table is wrong whatever it
       resets to, and a stale fill clears a reused entry.
     - serious
     - The crossbar's engine-facing logic shares the core reset (integration
       notes, section 6), and the bench's crossbar model keeps to it.
     - run ``resets``
   * - DR-09
     - A core reset alone returns the core's copy of the configuration to its
       defaults while the ring node keeps the old values.
     - minor
     - The configuration is held in the core domain only (Specification,
       section 5.2).
     - run ``resets`` (ring read after a core reset)
   * - DR-10
     - At 72 or 80 entries a request word with separate bank, entry and
       request fields needs 65 bits.
     - minor
     - The fill tag encodes all three in 10 bits (interface, section 3.2).
     - field checks of the request scoreboard
   * - DR-11
     - Two macros stacked on the west edge are 67.2 um tall and do not fit
       the bank's south half.
     - minor
     - The macros stand side by side in the south-west corner
       (Specification, section 7.2).
     - floorplan script and the floorplan check in CI
   * - DR-12
     - A refused bid stays eligible. The bank replaces it, a credit returns,
       and the old bid is granted while the slot holds another slice, so the
       wrong slice is charged.
     - serious
     - A refusal sets the busy bit too, and the bit clears only on the
       bank's answer (Specification, section 3.1).
     - run ``starve``; protocol model
   * - DR-13
     - A third tile's lookup waits on an entry whose last request lands. The
       plan forbids freeing an entry that a waiting lookup hits, so the lane
       and the entry wait for each other.
     - serious
     - The fill is applied first in the cycle and frees the tile slots, so
       the waiting lookup merges or reallocates (Specification, section 3.2).
     - run ``third_tile``; bank pipeline model
   * - DR-14
     - Fills leave the centre for ``u_bank0`` in cycle 0 and ``u_bank2`` in
       cycle 2. The outward hops differ, so both landed reports arrive
       together and are ORed.
     - serious
     - Fills are also delayed by the missing hops, so every bank applies a
       fill 3 cycles after the centre (Specification, section 3.3).
     - run ``chains``
   * - DR-15
     - Two banks each book the same free acknowledgement slot, and their
       words are ORed.
     - serious
     - Banks queue acknowledgements and insert them only into empty lanes;
       the tracker takes both chains (Specification, section 3.3).
     - run ``third_tile``; run ``workload``
   * - DR-16
     - A sector landed for tile A is requested again for tile B. Its fill
       reports it for A a second time, so A retires early.
     - serious
     - A fill clears its sectors from every tile mask as it reports them
       (Specification, section 3.2).
     - run ``overlap``; bank pipeline model
   * - DR-17
     - A credit return reaches the bank before the refusal that it should
       cancel, so the slice is marked dry for good.
     - serious
     - Refusals and returns reach the bank with the same latency, and a
       return wins in the same cycle (Specification, section 3.2).
     - run ``starve``; protocol model

3. Review of the changed plan
=============================

The specification and the interface that carry the fixes above were reviewed
again in the same way, by a reviewer who had no part in them and read only
the requirements and those two documents. The table below lists the faults
that the reviewer showed, and what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - A refusal and a credit return for one slice reach the bank together,
       the slot keeps its slice, and its sequence bit does not change, so the
       arbiter's busy bit never clears. Two toggles in one cycle cancel alike.
     - serious
     - The sequence bit toggles exactly once in every cycle in which the slot
       is answered or changes, including the case that keeps the slice
       (Specification, section 3.2).
     - run ``starve``; protocol model
   * - DR-19
     - Lane 1 holds a hit on an entry that is freed, lane 0 reallocates that
       entry for another line, and lane 1's stale hit bit passes the valid
       mask again.
     - serious
     - A held hit vector is written back masked with the valid bits in every
       cycle, and the waits for a free entry are stated (Specification,
       section 3.2).
     - bank pipeline model; run ``full``
   * - DR-20
     - Rows at a pitch of 3, 6, 12 or 24 lines keep ``line mod 3`` constant,
       so every line falls on two banks and the block sustains 0.76 lines a
       cycle.
     - serious
     - The bank hash sums shifted copies of the address, which spreads every
       row pitch from 1 to 199 lines with no bank above 27% of the lines
       (interface, section 3.3).
     - reference model's walk; run ``workload``
   * - DR-21
     - The macro at the core edge of the side-by-side pair has its pin edge
       against the boundary or against the other macro.
     - serious
     - Both macros face east with a pin channel between them (Specification,
       section 7.2).
     - floorplan script and the floorplan check
   * - DR-22
     - The reduced band runs short of horizontal tracks: about 330 long wires
       cross the cut west of the centre, 76% of an 11.6 um band's tracks
       before local routing.
     - serious
     - The band is 15% of the die height, which grew with the bank, so the
       reduced band keeps about 16 um (Specification, section 7.3). A global
       route of the reduced outline is run before RTL freeze.
     - reduced-outline global route (run records)
   * - DR-23
     - A CREDIT_INIT write while a credit is still out lets the count exceed
       the crossbar's, and a write of 0 leaves every slice dry for good.
     - serious
     - A write is allowed only while the block is idle and every credit has
       come back, and 0 must not be written (interface, section 4).
     - run ``registers``
   * - DR-24
     - At a round trip of 230 cycles the interface promised two lines a cycle,
       but an entry is held for the round trip plus the block's own latency.
     - minor
     - The bound is stated with the hold time (interface, section 6).
     - run ``workload``
   * - DR-25
     - A grant and three refusals in one bank empty all four slots, which
       refill one a cycle, so the last refreshed bid takes 7 cycles. A slice
       back from dry joins the FIFO's tail although its head is the oldest.
     - minor
     - A granted slice whose queue still holds entries stays in its slot with
       its next head, so its next bid reaches the arbiter 5 cycles after the
       grant. A slice back from dry joins the tail, which the specification
       states.
     - runs ``workload`` and ``starve``
   * - DR-26
     - A ring access in the window before the ring node sees a core reset is
       passed to the core and answered after the reset without the in-reset
       bit. A core reset clears the handshake while an answer is crossing.
     - minor
     - The core side of the handshake is not reset by the core reset and
       answers with the in-reset bit while the core is in reset. The
       remaining windows are stated (interface, section 5.3).
     - run ``resets``
   * - DR-27
     - The L2 port registers at the band's centre are about 90 um from their
       south pins, and ``ring_out`` on the east edge would need a flop 738 um
       from the ring node.
     - minor
     - The port registers are placed next to their pins, found by query in
       the floorplan script, and the ring clock has a branch to the east
       output register.
     - floorplan check (pin sides and port registers)
   * - DR-28
     - The row for both lanes on one line promised one request, but lane 1 is
       taken a cycle later and can open a second request after a grant.
     - minor
     - The row states both outcomes (interface, section 5.4).
     - run ``merges``
   * - DR-29
     - ``ENTRIES`` was fixed at 80 before the study that should choose it.
     - minor
     - The study with the block's built latencies chose 76, which the
       package, the specification and the interface now use.
     - run record "Entries study"

4. Review of the changed floorplan
==================================

The first global route of the top showed that a band of 15% of the die height
lacks horizontal tracks (run record "First clock tree and routing"), so the
floorplan was changed: a taller band and a wider, shorter bank. The changed
specification and the interface were reviewed in the same way, by a reviewer
who had no part in them and read only the requirements and those two
documents. The reviewer worked on a bank of 148.4 by 109.1 um and a band of
24% of the height. The table below lists the faults that the reviewer
showed, and what was done.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The die centre is 400.7 um from the north pins of ``u_bank0`` and
       ``u_bank5`` (373 um in the first outline), beyond the plan's band
       wire budget of about 400 um. If the lanes, bids or grants needed a
       pipeline stage, grant to next bid would take 7 cycles against 6.
     - serious
     - Every band wire of ``clk`` is registered at both ends and has a whole
       cycle. The budget is restated from the outline as about 420 um
       (Specification, sections 7.3 and 9.1). The bank pins stay at the
       middle of the north edge, because at its end the lookup broadcast
       inside the bank would run its whole width.
     - run R14, placed and routed slack of the band wires
   * - DR-31
     - Grant to next bid is 5 cycles in the pipeline and the latency table
       but "4 as built" in the budget table, so the margin to the 6-cycle
       limit is one cycle, not two.
     - minor
     - The budget table states 5 (Specification, section 9.1).
     - run ``starve`` (busy bits and refreshed bids)
   * - DR-32
     - The outline is 955.1 / 146.3 = 6.53:1 against about 7:1, and this
       miss is not listed. A bank of 154.7 by 104.8 um with the same area
       gives 7.0:1.
     - minor
     - The bank is 154.872 by 104.76 um and the band 24.7% of the height,
       which gives a die of 994.0 by 142.0 um, 7.0:1 (Specification,
       section 7.1).
     - run R14; floorplan check
   * - DR-33
     - The reduced band starts at about 17% against 63%, and the miss is not
       listed.
     - minor
     - The miss is listed as open (Specification, section 10).
     - pending list; run of the reduced revision
   * - DR-34
     - The L2 port registers are placed in the band in the unit table but at
       the south end of the centre channel in section 7.3. In the band, their
       output wire would run 111 um to the south pins inside the port budget.
     - minor
     - They stand at the south end of the centre channel, which the unit
       table now says (Specification, section 3.1).
     - floorplan check (port registers beside their pins)
   * - DR-35
     - The ring clock's tree covers the ring node only in section 8, but
       reaches the ``ring_out_`` registers at the east edge in section 7.3,
       and the 940 um ring output wire breaks the band wire budget.
     - minor
     - The ring clock has a branch along the band to the east edge, and the
       band wire budget names ``clk`` only (Specification, sections 7.3, 8
       and 9.1).
     - run R14, ring clock tree
   * - DR-36
     - An entry is held 14 + 190 + 6 cycles in section 9.2 but 15 + 190 + 10
       by the latency table, so ``ENTRIES`` must be at least 72, not 70.
     - minor
     - Section 9.2 uses 215 cycles and a minimum of 72. The 76 entries that
       the study chose stand.
     - run record "Entries study"; run ``workload``
   * - DR-37
     - The south margin of 2.16 um is not stated. The edge margin, read as
       2.69 um, is off the M3 and M5 grids.
     - minor
     - The south margin is stated. The edge margin is 2.688 um, 56 pitches of
       M5, and the banks' north pins are on M5 and their chain pins on M4, so
       no pin leaves its track. No change to the outline.
     - floorplan check; router DRC of run R14
   * - DR-38
     - 62% of the bank's rows cannot be reproduced from the plan: the bank
       less its macros and their channel gives 57.6%.
     - minor
     - The core margin and the macro halo of 2.16 um are stated
       (Specification, section 7.1).
     - floorplan check (starting utilization)

The reviewer also recomputed and found to hold the band's track counts, the
reduced strip and the clearance of the east and west pins, the pin counts
of the bank's edges and of the top's north and south edges, the centre
channel's vertical tracks, the credit return wire, the IR-drop split and the
fill tag's width. Wire and clock delays at SS, IR-drop values and the routing
of the taller band were not checked in the review.

5. Reading of the changed outline
=================================

The outline went back to a band of 15% of the die height, over a bank of
144.936 by 112.05 um that leaves its M6 to its supply, so that the top
routes over the banks on M6 (Specification, sections 7 and 8). Reading the
changed specification against the requirements gave the cases below. They
were not found by an independent review. The table lists each case, what
the specification took and the run that covers it, and says so where
nothing has run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - In the reduced outline about 830 nets inside the top's own units
       cross the band's busiest cut, against about 750 tracks in its
       14.87 um, before any long wire is counted. Moving the long wires
       over the banks alone leaves the reduced band short of tracks.
     - serious
     - Some of the band's own nets also leave it for M6 over the banks,
       through M7 legs. The banks' M6 pattern is fixed only after the top,
       on the base's netlist, routes globally in both outlines
       (Specification, sections 7.3 and 10). This replaces the fix of DR-22.
     - runs R27 to R31 (the 15% band overflowed at its centre, not over
       the banks); the reduced outline's global route on the new bank is
       not run yet
   * - DR-40
     - The banks' M6 pattern is frozen for the reduced revision, but the
       first top grid gave 3.56% on VDD and 4.66% on VSS against the top's
       2.0% (run R22). A grid mended after the banks are frozen could need
       other M6 shapes in them, and denser M7 straps would take the
       vertical tracks that the top needs to reach M6 over the banks.
     - serious
     - The top's IR share must hold in both outlines before the banks' M6
       pattern is fixed. The grid is strengthened on M8 and M9 and their
       vias, with full via arrays where an M7 strap crosses a bank's M6
       pin, and M7 keeps its pitch (Specification, section 8).
     - own drop estimate of the placed top of run R37 (0.84% VDD, 0.96%
       VSS); sign-off's ir check of the top and the reduced outline's drop
       are not run yet
   * - DR-41
     - With the lookup, bid, grant and credit pins in the middle of the
       bank's north edge, the wire from the die's centre to those pins of
       ``u_bank0`` or ``u_bank5`` is about 392 um, against the band wire
       budget of about 340 um.
     - serious
     - The pins sit near the bank's logical east edge, facing the die's
       centre in every bank, so the longest band wire is about 340 um
       (Specification, sections 7.2, 7.3 and 9.1). This replaces the fix of
       DR-30.
     - runs R24 to R26 (bank) and R37 (top); the farthest pin of
       ``u_bank0`` stands 375 um from the die's centre, since a 22 um span
       cost the bank 26 ps (run R25); floorplan check of the pin sides
   * - DR-42
     - The reduced band starts at about 35% on the synthesized top cells
       and at about 47% on the base's final netlist with its repair
       buffers, against the specified 63%. Without the starting netlist
       stated, neither figure can be checked.
     - minor
     - The specification states that the reduced run starts from the base's
       final netlist and gives about 47% (Specification, section 10).
     - run of the reduced outline (floorplan check of the starting
       utilization), not run yet on the new bank
   * - DR-43
     - With M6 free over the macros, the western macro of the side-by-side
       pair can bring its pins out only through the 4.32 um gap on M5.
     - serious
     - Both macros stand one above the other along the bank's west edge,
       with their pin edges facing east, about 67 um of the bank's 112 um
       (Specification, section 7.2). This replaces the fixes of DR-11 and
       DR-21.
     - runs R24 and R26 (bank global route: M5 at 43%, no edge short of
       tracks); floorplan check of the macro corner

The changed specification then went to one fresh review, by a reviewer who
had no part in it and read only the requirements and the specification.
Its findings follow in section 6.

6. Review of the changed specification
======================================

The reviewer worked cases through the specification of the 15% outline and
the layout settings, without running any tool. The table lists the faults
that it showed, with the fix and the run or check that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - The layout settings build a band of 17.7% of the height (24.57 um)
       and side channels of 6.504 um, a die of 912.888 by 138.78 um, while
       the specification derives its track counts, wire lengths and drop
       from 934.392 by 134.46 um with a band of 15%.
     - serious
     - The band of 15% overflowed at its centre in three attempts (runs
       R27 to R31) and is listed as a miss. The specification states the
       outline that is built, inside the locked bounds, beside the 15%
       plan (Specification, section 7.1).
     - runs R27 to R37; floorplan check (band share and aspect, listed)
   * - DR-45
     - Bump sites at y = 27.5 + 50k um with 16 um pads put the third row's
       pad partly above the base die of 134.46 um and the reduced die of
       129.08 um, and the reduced revision would then lose a row of sites.
     - serious
     - The feed points stand at the pad's centre and 4 um either side on
       the straps, and all of them fall inside both outlines that are
       built (138.78 and 133.23 um). The site grid is to be checked again
       for the reduced outline once it is rebuilt on the new bank.
     - bump sites written by the power grid stage; reduced outline not
       run yet
   * - DR-46
     - The mesh gives 3.3 times the metal of the first grid, which removes
       at most the mesh's share of the drop. If the 7.7 mV between VSS and
       VDD in run R22 lay outside M8 and M9, VSS would stay near 15 mV
       against the top's 14 mV.
     - serious
     - The drop is measured on the new grid before the banks' M6 is fixed.
       An own estimate on the placed top gives 0.84% (VDD) and 0.96% (VSS),
       worst in the band, not over the banks.
     - own estimate on run R37; sign-off's ir check of the top
   * - DR-47
     - The frozen bank is timed with nothing above its M5, but the top runs
       some 330 long wires on M6 over it, and more in the reduced
       revision, which add coupling capacitance to the bank's M5 wires.
     - serious
     - The bank keeps setup and hold margin (+12.0 ps and +10.8 ps, run
       R26). Flat timing of the top with the six banks' own parasitics does
       not see the coupling either; it stays listed as a weakness.
     - not covered; listed
   * - DR-48
     - The specification says the bank's abstract blocks M6 only at its
       supply shapes, while the settings keep M6 blocked over a 1 um strip
       along the north edge.
     - minor
     - The strip and its cause (vias on the north pins from M6, run R36)
       are stated, and its 16 tracks are taken off the count over each
       bank (Specification, section 7.2).
     - run R37 (0 router violations at the banks' north edge)
   * - DR-49
     - The north pins of ``u_bank0`` span 91.6 to 141.6 um, so the farthest
       pin is 376 um from the die's centre, and the walker's registers are
       not at the centre, against the band wire budget of 340 um.
     - minor
     - The budget is given for the farthest pin from the placed source
       registers. The lookup to ``u_bank0`` missed by 116 ps at global
       route and came within 7 ps after detailed routing (run R37).
     - run R37 (top to bank paths)

The reviewer also found that a stall bit leaving the bank through a register
would let seven lane pairs arrive after a stall, which the skid buffer of
eight still holds, and that the edge margin of 2.688 um lies on the M5 grid,
not off it, which does no harm because every bank origin is on the grid.
It recomputed and found to hold the bank's area and utilization, the macro
stack, the die of the plan, the band's and the banks' track counts, the
pin counts of every edge, the M8 strap width against its rule, the entry
count, the scan chain lengths and the grant-to-bid latency. It did not
check wire delays at SS, the clock insertion and its variation, the ring
clock's hold or the voltage at which the drop is judged.

7. Review of the entry count and the bank hash
==============================================

With the first bank hash, ``(a + (a >> 3) + (a >> 7) + (a >> 12)) mod 6``,
sequential lines ran at 1987 lines per 1000 cycles at a 190-cycle round trip,
against the goal of 1995, because one bank took up to 84 of 444 consecutive
lines. Three changes of the plan were reviewed in turn, each by a reviewer
who had no part in it and read the requirements, the plan and the change.
The first raised ``ENTRIES`` to 80, the second and third changed the bank
hash. The table lists the faults that the reviewers showed. Rates are lines
per 1000 cycles in the reference model at 76 entries and a 190-cycle round
trip unless stated.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-50
     - At 80 entries the bank starts at 68.3% utilization in the locked
       outline against the specified 62%, and 62% needs 17,745 um2 of die
       against the locked 16,500.
     - serious
     - 80 entries withdrawn. ``ENTRIES`` stays 76 and the bank hash changes
       (DR-52, DR-54).
     - bank global route at 80 entries, 21 to 37 ps short (trial runs)
   * - DR-51
     - The first hash puts every row at a pitch of 2^m lines, m of 13 or
       more, in one bank: one-line rows at 1 MiB run at 350.
     - serious
     - The final hash uses all six banks up to 2^23 lines (interface,
       section 3.3); one-line rows at 1 MiB to 8 MiB run at 1871 to 2000
       against 350 with the first hash.
     - reference model sweep of named pitches
   * - DR-52
     - The second hash, ``(a + (a >> 3) + 2 * (a >> 5) + 5 * (a >> 11)) mod 6``,
       cancels ``a >> 3`` against ``2 * (a >> 5)`` mod 3, so one-line rows
       at 384 B to 3 KiB run at about 1,420 against about 2,000 before.
     - serious
     - Replaced by the third and final hash (DR-54).
     - reference model sweep of pitches 1 to 199 lines
   * - DR-53
     - The entries study's shapes held no sequential lines and no rows of
       one or two lines at three times a power of two, and its rule judged
       the mix alone.
     - moderate
     - The study adds sequential lines to its shapes and mix and chooses
       the smallest even count at which the mix and every shape reach 1995
       (run record "Entries study"). Pitches of three times a power of two
       are judged in the named-pitch sweep.
     - ``make model`` entries study
   * - DR-54
     - The third hash, with terms up to ``a >> 16`` only, leaves the mod-3
       part fixed for 85 to 170 rows at pitches of 3 x 2^k lines from
       12 KiB to 192 KiB: one-line rows at 48 KiB run at 766 and at 96 KiB
       at 514.
     - serious
     - The final hash adds terms every four bits up to ``a >> 23``. Over
       rows of 1, 2 and 3 lines at 18 named pitches from 384 B to 8 MiB it
       is never more than 25 below the first hash and its lowest case is
       1794 (first hash 350).
     - reference model sweep of named pitches
   * - DR-55
     - The testbench's ``bank_of`` and its strides that keep a bank (rows
       of ``ROW_LINES``, columns of ``COLUMN_LINES``) follow the old hash,
       so the tag check fails and the full-array tests spread over three
       banks.
     - serious
     - The testbench follows the final hash, and its strides are derived
       again from it (test plan).
     - runs ``full``, ``overlap`` and ``merges``
   * - DR-56
     - Interface section 3.3 listed neither the pitches at which rows of
       the new hash crowd nor the fall of sequential throughput.
     - minor
     - Section 3.3 gives the final formula, its worst share of sequential
       lines and the pitches at which rows crowd.
     - none (document)

The reviewers also found that an 80-entry bank keeps its tag width, the
register-file words and the two allocations a cycle, that the RTL of each
hash matches its formula, and that the checks of the bank are armed by a
reset of four cycles and not by power-up state. They did not synthesize the
changed walker.
