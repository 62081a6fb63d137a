.. ---------------------------------------------------------------------------
.. reduced_revision.rst  Runs of the reduced revision of the top
.. ---------------------------------------------------------------------------

=================
Reduced revision
=================

1. Flow
=======

The reduced top gives the north neighbour a strip of 4% of the base's die
height, rounded up to the next nanometre, out of the band. It starts from
the base's routed netlist and DEF, less fill, taps and the buffers of the
clock trees, so it begins with the logic that the base's sign-off judged.
Its floorplan copies every pin from the base's routed layout: south, east
and west pins keep their shapes, and north pins move down with the edge.
Each cell starts at its base place, cells in the strip in the band's top
row, and the port registers keep the base's regions. Placement, the clock
trees, global and detailed routing, the ECO stage and the finish then run
as for the base, and repair only sizes and buffers cells
(``set_opt_config -keep_logic 1`` in the tool layer). Without that setting
the first reduced placement rebuilt 207 cones of logic.

Three checks hold the revision to the base. ``make check-pins`` compares
the two routed layouts: pins, the banks' places and orientations, and the
strip. ``make equiv-reduced`` proves the two routed netlists equal, register
by register, with the scan chains in. The reduced variant of the sign-off
configuration freezes the ports, the logic and the pin order against the
base's routed layout and holds the strip to 4% as its own goal; pins and
placement are left to ``check-pins``, since the north pins move by design
and every cell of the top may move.

2. Earlier outline
==================

The flow was first run on a copy of the base of runs R19 to R23 (band of
24.7%), at 4 threads. The figures are listed below.

============  ============  ==========  =========================================
Stage         Setup (SS)    Hold (FF)   Other
============  ============  ==========  =========================================
placement     +26.0 ps      --          starting utilization 22.9%
global route  -6.7 ps       +10.4 ps    no gcell edge short of tracks
route         -8.8 ps       +11.2 ps    0 router and antenna violations
ECO, finish   +3.3 ps       +12.2 ps    0 violations, 0 unrouted nets, GDS
============  ============  ==========  =========================================

The pin comparison passed on 624 pins (374 north, 166 south, 41 east, 43
west), the six banks in place and a strip of 5.681 um (4.00%), and its bad
case failed on exactly its 9 faults. The equivalence of the two routed
netlists passed (6,051 registers paired, exit 0 in about 1 s), and a
changed gate was found (exit 1). ``signoff run --only`` gave ``frozen``
with no change of ports, logic or pin order, the strip's goal at 0.040001,
and ``slack`` 36 of 36 (+3.2 ps setup at SS, +12.1 ps hold at FF).
``electrical`` failed there on the tied bank inputs of that outline's base,
as the base did, and the legality check stopped on the base's row gap.
Neither fault is in the present base.

3. Present outline
==================

On the outline of 912.888 by 138.78 um the strip is 5.552 um, the reduced
die 133.228 um tall and its band 19.0 um. Trials on two copies of the base
during its closure started at 38.8% and 38.2% and failed at global route
near the centre channel, between x 414 and 450 um and y 113 and 133 um:
about 2,700 nets meet some 2,160 tracks there, up to 338% of them. This is
the crowding that stopped the base's band of 15% (run record "Band at 15%
of the height"). Placement with routability in view changed nothing.

Run R53 built the reduced top on the base of run R50 (commit da99c4a). It
copied all 624 pins from the base's routed layout, removed the base's 515
clock-tree buffers and placed 47,802 cells at their base places, 9,576 of
them moved out of the strip. The band started at 37.9% (6,392 um2 of cells
in 16,886 um2 of rows). After the clock tree, with the credit loop and the
top's own registers on their branches, setup missed by 127.5 ps, and
global routing failed at up to 389% of the tracks near (434.3, 111.7) um,
with 7,346 gcell edges short of free tracks.

.. code-block:: none

   R53 [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 389% near (434.3, 111.7) um
   R53 [ERROR GRT-0232] Routing congestion too high.

4. Attempts on the present outline
==================================

Run R56 (``make signoff`` of commit 61fc795, 8 threads) built the reduced
top again from that commit's base and repeated R53 to the figure: 37.9%
at the start, -127.5 ps after the tree, and global routing failed at up
to 389% near (434.3, 111.7) um. Its router named the area from (414.4,
113.4) to (449.7, 133.2) um, the band above the pin corner of ``u_bank2``:
2,670 nets must cross its edge against 2,179 tracks. A count of the pins
on the clock tree's database of R56 gives the cause. Of the nets that
cross the edge of that area, 1,645 join cells inside it to cells outside,
against 1,064 in the same area of the base (24.6 um tall there), 44 end at
``u_bank2`` and 51 at north pins, and 268 only pass through. The base's
band cells stand in 380 um of the band (x 260 to 640 um), and the
reduced placement, started from the base's places with the strip's cells
pressed into the top row, spread them over 580 um (x 160 to 740 um), so
that more nets cross every cut of the centre.

Three different changes were then tried against that cause, each judged
at global route. They ran as copies of commit 61fc795 with the settings
below given to the reduced stages only, at 4 threads (the trial detailed
route of R64 at 8), outside ``make``,
and none of them is in the flow. The base was that of R56 in every trial.

* A. More tracks and rows at the centre, by moving the banks, which the
  specification allows: the four side channels narrowed from 6.504 to
  2.184 um (45.5 M5 pitches, as before 0.024 um off the grid), so that
  the centre channel grows from 11.88 to 29.16 um. Its rows and all its
  layers then lie under the band's centre.
* B. A new placement of the reduced top instead of the base's places:
  every cell but the tie cells unplaced, a first global placement without
  timing, then the timing-driven one, as the base's placement runs.
* C. A taller band and a lower density: the banks lowered from 2.16 to
  0.56 um or 0.624 um above the die's south edge, which gives the band
  1.6 or 1.536 um more, and the band's placement density lowered from
  0.90 to 0.85, 0.80 or 0.75, so that the centre's logic spreads.

=====  ===================  ==========  =========  =========================  ============
Run    Change               Placement   Tree       Global route               Route
=====  ===================  ==========  =========  =========================  ============
R57    A, base places       --          -73.6      220%, 778 edges short      --
R58    B                    --          -117.5     293%, 4,298 edges short    --
R59    A and B              --          -39.4      181%, 460 edges short      --
R60    A, B, C 0.56, 0.90   --          +3.3       155%, 35 edges short       --
R61    A, B, C 0.56, 0.85   --          -80.5      151%, 21 edges short       --
R62    A, B, C 0.56, 0.80   --          -0.8       355%, 4,417 edges short    --
R63    A, B, C 0.56, 0.75   --          +27.1      no overflow, -156.0 ps     no access
R64    A, B, C 0.624, 0.75  --          +2.6       no overflow, -428.2 ps     7,967 faults
R65    A, B, C 0.624, 0.85  --          +4.3       first route overflowed     --
R66    A, C 0.624, 0.90     --          -27.8      161%, 336 edges short      --
R67    A, C 0.624, 0.80     --          -80.5      no overflow, -866.8 ps     --
=====  ===================  ==========  =========  =========================  ============

Slacks are setup at SS in ps, after the tree and after the global route's
repair. Every run but R65 failed, if it failed, at the repair's
incremental route: its first route left at most two gcell edges short of
tracks (135% to 164% at the peak), and the repair of setup misses of 209
to 465 ps then added the buffers that overflowed it. R65's first route
overflowed.

.. code-block:: none

   R56 [WARNING GRT-1285] 2670 nets must cross the edge of the area from (414.4, 113.4) to (449.7, 133.2) um, but at these settings the router counts 2179 tracks across it
   R59 [WARNING GRT-1285] 2351 nets must cross the edge of the area from (405.8, 113.4) to (441.2, 133.2) um, but at these settings the router counts 2089 tracks across it
   R63 worst slack max -156.03 (after the global route's repair, no gcell edge short of tracks)
   R63 [ERROR DRT-0073] No access point for u_bank3/rq_out_valid[0] (pfe_bank). 2448 pins have none
   R64 [WARNING DRT-9910] 7967 violations are left after 5 rounds; this call does not close the route.

The sum of the overflow in the congestion reports, as horizontal and
vertical gcell-edge overflow, fell from 25,773 and 5,480 (R56) to 13,913
and 2,769 (R57), 20,948 and 2,515 (R59) and 4,469 and 452 (R64). In R59
almost all of it lay in the band between x 280 and 520 um, while M6,
which the top may use over the banks, was used to 17% over the die.

What each change gave:

* A wider centre channel (R57) halved the overflow of R56, and the
  placer put up to half the arbiter's registers into the channel's rows
  (1,032 of 2,076 in R63), but the band's centre still overflowed.
* A new placement on the present channels (R58) overflowed less than R56
  at its peak (293% against 389%) but still far past the tracks; with the
  wider channel (R59) it came to 181%.
* Banks 1.6 um lower (R60 to R63) put the banks' side pins off the top's
  pin access: the router found no access point for 2,448 pins of the
  banks, so R63, the run with no overflow and the
  best setup (-156.0 ps), cannot be routed. With a shift of 1.536 um (8
  times 0.192 um, the common pitch of the M4 to M7 tracks) the router's
  pin access, run alone on the power grid's database, found an access
  point for every pin. Its best run, R64, routed globally with no overflow but
  missed setup by 428.2 ps, on the walker's lookup lane to ``u_bank5``
  through an inverter and 17 buffers. With the floor lowered to -500 ps it was
  routed in detail as a trial, and the router left 7,967 violations after
  its rounds, against none in the base.
* At densities of 0.80 and 0.75 the band's units spread: setup after the
  global route's repair fell to between -156 and -867 ps. At 0.85 and
  0.90 they stayed together, and the centre overflowed.

.. image:: ../doc/pictures/pfe_top_reduced_cts.png
   :width: 100%
   :alt: reduced top of run R56 after its clock tree

The picture shows the reduced top of R56 after its clock tree, drawn by
``flow/picture.tcl`` from that stage's DEF; it was not routed.

5. Open
=======

The reduced revision is not signed off. Its best figures are those of
R64 (global route without overflow, setup -428.2 ps, 7,967 violations left
by the detailed router) and of R63 (no overflow and -156.0 ps, with the
banks off the pin grid). The cause is the band's centre: the base's top
logic, in a band of 19.0 um (20.6 um with the banks lowered), needs more
tracks at the centre than the band has, and spreading the logic to make
room lengthens the lanes to the end banks past the cycle. The locked limits
hold the top's signals to M7, and the locked area holds the base's height,
so neither more layers nor a taller band is open. The reduced flow of the
build remains that of R53 and R56.
