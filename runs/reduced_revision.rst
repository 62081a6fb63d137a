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
Each cell starts at its base place, and the port registers keep the
base's regions. Up to commit a36ba38 the cells in the strip started in the
band's top row and a global placement followed; from that commit the
band's rows are pressed in height and the placement is only legalised
(section 5). The clock trees, global and detailed routing, the ECO stage
and the finish then run as for the base, except that the reduced global
route leaves out ``repair_design`` (section 5), its ECO stage is the
router's own repair (section 6), a trim stage on sign-off's parasitics
follows it (section 7), and repair only sizes and buffers cells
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

5. Fourth attempt: the band pressed in height
=============================================

The attempts of section 4 left the base's placement (A), replaced it (B) or
spread it (C). A count of the paths of the reduced top's first global route
in R56 showed why each start from the base lost time: the lookup lane from
``u_walker.lk_slice`` to ``u_bank0`` read -526.9 ps, over 604 um and nine
buffers, where the base's worst lane to that bank read -114.5 ps over
521 um, and
the credit loop inside ``u_arbiter`` ran 564 um of wire between registers
139 um apart. Pressing the strip's cells into the band's top row and
spreading them again along the band (section 4) lengthened both. The
fourth attempt keeps every cell's place along the band and presses the
band's rows in height instead: a cell's height above the band's lowest row
(115.29 um) is scaled by 0.754, the ratio of the two bands' rows, and the
placement is only legalised. The runs below were made on a copy of commit
299675e with the base and the reduced floorplan of run R68, at 4 threads
(the trial routes, the ECO stages of R83, R84 and R87 and the finish of
R91 at 8), outside ``make``, with the changes that each row names.

=====  ============================================  ================  ==================================
Run    Change                                        Setup, hold (ps)  Result
=====  ============================================  ================  ==================================
R70    R68's tree; nets over 60 um on M6 and M7      -529.8, -76.8     repair overflowed
R71    as R70, nets over 40 um                       -596.0, -111.0    repair overflowed
R72    as R70, nets over 100 um                      -573.1, -120.5    repair overflowed
R73    band pressed, legalised only                  -210.5, -24.6     first route: no edge short;
                                                                       repair overflowed
R74    R73, nets over 60 um on M6 and M7             -293.8, -26.9     repair overflowed
R75    band pressed, timed global placement, and     -451.6, -58.8     repair overflowed
       nets over 60 um on M6 and M7
R76    R73, base's buffers kept before routing       -311.9, -78.5     repaired: -154.1, -108.8
R77    R76 and nets over 60 um on M6 and M7          -249.1, -41.3     routed anew: -284.1, -18.4
R78    R56's placement, base's buffers kept          -464.7, -120.5    repair overflowed
R79    R73 with the centre channel of A              -239.7, -70.7     repair overflowed
R80    R79 and nets over 60 um on M6 and M7          -303.2, -114.6    repair overflowed
R81    R79, base's buffers kept                      -324.8, -75.9     repair overflowed
R82    R73's tree, no repair at global route,        routed: -127.7,   0 router and antenna faults
       detailed route with the floor at -1000 ps     -33.3
R83    the ECO stage on R82                          --                26,609 router faults; failed
R84    the ECO stage on R82 without repair_design    -173.2, +4.3      0 router faults; 39 slew faults
       and without useful skew
R85    R73's tree, setup and hold repair at global   -208.4, +2.0      no edge short after repair
       route without repair_design
R86    R85 with the repair's reachable-ends          routed: -141.2,   0 router faults
       setting, trial route at the -1000 ps floor    -8.4
R87    the ECO stage of R84 on R86                   --                39 router faults; extraction
                                                                       stopped
R89    the ECO stage on R82, limit repair without    --                2,116 buffers, 10,078 nets to
       its margin, no useful skew                                      route again, 48,652 faults
                                                                       after five router passes, stopped
R90    as R89 with useful skew                       --                50,137 faults after five router
                                                                       passes, stopped
R91    finish of R84, pin comparison, equivalence    -173.2, +4.3      GDS; see below
       and ``signoff run --only``
R92    R73's tree, the 936 nets of the 300 worst     -262.7, -69.1     second global route slower;
       paths held to M4 to M7, routed again                            stopped
R93    the sign-off command's whole run on R91's     -209.8, +9.0      26 checks pass; see below
       layout
=====  ============================================  ================  ==================================

Slacks are those of the first global route, before its repair, unless the
row says otherwise. What the runs showed:

* Pressed in height, the band's first global route had no gcell edge short
  of tracks (R73: at most 139% of what detailed routing can fill, 167
  tracks of overflow in all, against 1,404 in R56), and 710 mm of wire
  against 918 mm. Its setup read -210.5 ps, against -526.9 ps in R56 and
  -114.5 ps in the base; the worst paths are the lanes to ``u_bank0`` and
  ``u_bank5`` and the credit loop, whose wire delay over about 260 um
  of wire read 257 ps against the base's 147 ps. The band's centre is the
  most crowded part of the die, and the cause most likely lies there,
  in detours and lower layers; the layer of each path was not counted.
* At the reduced top's global route, ``repair_design`` buffered 17,000 to
  19,000 nets for the wires that routing may add (R56, R73, R79; 8,322 in
  the base) and the incremental route then overflowed. The reduced top
  starts from the base's routed netlist, whose nets met their limits on
  routed wires. With the base's buffers kept before routing (R76) it still
  wanted buffers and was taken back for want of room in the rows. Without
  that step (R85) the repair routed without an edge short of tracks, at
  -208.4 ps and +2.0 ps.
* The repair after the tree took 5,473 of the base's buffers out on the
  placement's estimates (R73). Keeping them (R76, R81) made the first
  global route slower, not faster.
* Nets held to M6 and M7 (R70 to R72, R74, R77, R80), or the nets of the
  worst paths held to M4 to M7 (R92), did not help. The
  router already used M6 over the banks without them (the layout picture
  below shows the centre's wires over ``u_bank2`` and ``u_bank3``); why
  the held nets read slower was not traced.
* Routed in detail from a global route without overflow, the pressed band
  gave no router or antenna fault (R82, R86): the first routed layouts of
  the reduced revision on the present outline. The setup miss shrank from
  -210.5 ps at global route to -127.7 ps routed, as the base's lanes did.
  The flow's ECO stage then failed: its limit repair added 2,078 buffers
  and the reroute of 10,195 nets left 26,609 faults (R83). Without the
  limit repair and the useful skew (R84), two rounds met hold and routed
  clean, but setup fell to -173.2 ps, since the hold buffers took setup
  slack that the repair could not win back in the full band, and 39 slew
  limits stayed broken.

R91 finished the layout of R84 to GDS (no unrouted net, no unconnected
supply pin) and ran the revision's own checks on it, outside ``make``: the
pin comparison passed on 624 pins (374 north, 166 south, 41 east, 43
west), the six banks in place and a strip of 5.552 um (4.00%); the
equivalence of its routed netlist with the base's passed (exit 0 in 1 s);
and ``signoff run signoff/pfe_top.toml -D variant=reduced --only
frozen,slack,electrical`` on it passed ``frozen`` and failed ``slack`` and
``electrical``. The other checks of the sign-off command were not run on
this layout.

.. code-block:: none

   R91 PASS  frozen       3 of 3 items passed, 110 s
   R91 FAIL  electrical   9 of 13 items passed, 298 s
   R91         fail slew/func/SS: 46 pins over; worst hold9490/A 0.4325 ns (at most 0.32), _43638_/A2 0.4238 ns (at most 0.32)
   R91 FAIL  slack        34 of 36 items passed, 298 s
   R91         fail setup/func/SS: -0.20981 ns (at least 0), desc_data[223] to u_desc_queue.pin_data[223]$_DFF_P_/D; 891 of 13888 endpoints miss, by 21.53 ns in all
   R91         fail setup/func/TT: -0.019971 ns (at least 0), desc_data[223] to u_desc_queue.pin_data[223]$_DFF_P_/D; 1 of 13888 endpoints miss, by 0.01997 ns in all
   R91 figures: period_ns=0.952 setup_slack_ns=-0.20981 hold_slack_ns=0.00898

R93 then ran the sign-off command's whole run of the reduced variant on
that layout (``-j 4``, 82 minutes). 26 checks passed, ``drc``, ``lvs``,
``ir``, ``gatesim``, ``equiv``, ``frozen``, ``goals`` and ``routing``
among them. It failed ``slack`` and ``electrical`` as in R91, ``levels``
because no bank run of its own stood in that build (as in R69), and
``record`` because it was not run with ``--record``:

.. code-block:: none

   R93 PASS  drc          3 of 3 items passed, 4911 s
   R93 PASS  ir           2 of 2 items passed, 1863 s
   R93 FAIL  levels       0 of 1 items passed, 0 s
   R93         fail pfe_bank: no run of its own has judged this GDS; see 'signoff help levels'
   R93 SIGNOFF FAIL pfe_top-reduced (not signed off): 26 passed; failed: slack, electrical, levels, record; not applicable: lock, antenna, rebuilt, faults

Sign-off reads the setup of this layout 37 ps worse than the flow
(-209.8 ps against -173.2 ps), at an input of the north edge; the cause
of that difference was not traced.

.. image:: ../doc/pictures/pfe_top_reduced_r82_route.png
   :width: 100%
   :alt: reduced top of run R82, routed, band pressed in height

The picture shows the routed reduced top of R82, drawn by
``flow/picture.tcl`` from the trial's routed DEF; the run's floor for
detailed routing was lowered, so the flow would not have routed it.

The pressed placement and the global route without ``repair_design``
went into the flow in commit a36ba38 (runs R73 and R85). Run R88,
``make final-top-reduced`` of that commit, from a fresh
clone at 8 threads, built both levels and the reduced top in about 12
minutes (it went on from the synthesis and bank stages of a first try
whose global-route script stopped on the bank, mended in that commit
before the run; their inputs are unchanged). The base's routed DEFs and
netlists came out identical to those of run R68. The reduced top started
at 37.9% with +41.4 ps of setup at placement, had +6.9 ps and +10.6 ps
after its tree, and routed globally without a gcell edge short of tracks
at -208.4 ps and +2.0 ps, the figures of R85. It then stopped at the gate
of detailed routing, which read -221.8 ps in its own session against the
floor of -120 ps:

.. code-block:: none

   R88 band: rows from 115.290 um pressed by 0.7539
   R88 [INFO GRT-9011] Tightest area (519.8, 109.4) (522.1, 111.7) um: 139% of what detailed routing can fill; 4.1% of the die is above 100%.
   R88 worst slack max -208.37
   R88 Error: route.tcl, 28 route: setup misses by 221.8 ps at global route, past the floor of -120 ps

6. Fifth attempt: late nets held short and the router's own repair
==================================================================

The fourth attempt left two questions open: why the pressed band's paths
read slower than the base's, and why the held nets of R70 to R72 and R92
did not help. Both were traced on the routed layout of R82 against the
base's routed layout of R68, before its ECO stage, with the timer's paths
and the routed wires of the DEFs (scripts outside the repository, run at 4
threads):

* The credit loop's worst path, ``u_arbiter.low_q[20][3]`` to
  ``u_arbiter.credit_two[0][14]``, has 24 stages in both revisions. Its
  drivers stand 257 um from their loads in all (242 um in the base), but
  its nets ran 753 um of wire against 353 um, 80% of it on M6 and M7 (M7
  alone 49%) against 52% (8%). Its cells took 985 ps against 860 ps, since
  the longer wires load them.
* Those nets leave the band: a net of the band's lowest rows whose pins
  stand 30 um apart on one row ran 83 um of M7 and 36 um of M6, down over
  ``u_bank3`` and back. Over x 440 to 580 um the band's M2, M4 and M6 carry
  10 to 16 wires per um of height in both revisions, near their tracks,
  while M7 carries 5 to 6 per um in the reduced band against 2 to 3 in the
  base, and 8 to 11 per um over the banks' top 10 um against 4 to 6. Where
  the band's tracks are full, the router takes nets of the worst paths
  round over the banks, and their delay grows with the detour.
* Held to M6 and M7 (R70 to R72, R74, R77, R80) or to M4 to M7 (R92), nets
  can still take that way round: the layers were never the cause, the
  length was.

Two changes follow from that, and a third from the correlation with
sign-off:

* Late nets held short. After the first global route, each net of the
  worst path of every end that misses setup gets a greatest length of 1.25
  times the half perimeter of its pins plus 8 um (``set_net_routing
  -max_length``, in the tool layer's hook of the stage), and the die is
  routed again. Nets with a greatest length go first and give way last.
* The router's own routed repair in the ECO stage (``repair_routed_timing``,
  in the tool layer's hook): each round repairs setup, hold and the limits
  on extracted wires, routes and extracts again, and is taken back when it
  leaves router, antenna or connection faults or gains too little, so that
  the full band never has to take a whole repair at once (R83, R89 and R90
  left 26,609 to 50,137 faults). The global route is not repaired, since
  the routed repair did best from an unrepaired route.
* Port budgets on extracted wires. The sign-off constraints set the ports'
  budgets from the mean clock arrival when they are read, and every stage
  reads them before its wires: on R101's layout the flow read the input
  ``credit_valid[1]`` at -6.8 ps and sign-off at -40.3 ps; read again after
  the SPEF, the flow's own timer gave -47.2 ps. The reduced ECO stage reads
  the constraints again on the extracted wires before its repair. The base
  keeps its flow: its sign-off runs pass, 5.6 ps below the flow's setup.

The runs below were made outside ``make`` at 4 threads, with the change
that each row names: R95 to R100 on the copy of commit 299675e of R70 to
R93, from R82's tree and routes; R101 to R108 on a clone of commit 18ed2f4
holding the scripts of commit ba9f4fd in their trial state, with the bank
and base of run R94, whose reduced tree is that of R73 and R88. R101 ran
the reduced stages by ``make`` at 8 threads with the floor of detailed
routing lowered.

=====  ============================================  ==========================  ==============================
Run    Change                                        Routed, ECO (setup, hold)   Result
=====  ============================================  ==========================  ==============================
R95    the router's routed repair on R82             -127.7, -33.3 to            0 router and antenna faults;
                                                     -60.7, +3.1                 40 slew pins in the flow
R96    R95, then the launchers of 110 misses one     -68.4, +2.0                 slower: the next launchers of
       clock buffer earlier, and the repair again                                the credit loop came late
R97    R95 at the tool's high effort                 -60.7, +3.1                 as R95
R98    the routed repair on R86 (repaired global     -141.2 to -140.6            stalled; stopped
       route)
R99    1,807 nets of R82's failing routed paths      -104.9, -50.2               global route -189.9 ps
       held to 1.25 times their span plus 8 um,
       no repair, trial route
R100   the routed repair on R99                      -34.5, -25.0                hold left short
R101   the flow's tree; 3,270 nets of the paths      -91.4, -28.7 to             0 faults; pins and equivalence
       that miss setup at the first global route     -18.1, +4.4                 pass; sign-off -40.3 ps at the
       held as R99, no repair, the routed repair                                 input credit_valid[1]
R102   R101 with ten paths an end (2,731 nets)       -98.1 to -44.2
R103   R101 with ends within +50 ps (5,447 nets)     -101.1 to -38.7             held route -261.9 ps
R104   the routed repair again on R101's ECO         -18.1                       no gain; stopped
R105   R101's route; constraints read again on       -91.4 to -23.4, +7.3        sign-off -17.6 ps, +7.9 ps;
       the extracted wires before the repair                                     7 slew pins
R106   R105 with the constraints read again at       -101.8 to -45.6, +10.0      slower
       global route as well (3,339 nets)
R107   R105 and the credit loop's paths within       -92.5 to -48.0, +10.0       slower
       +60 ps held as well (244 nets more)
R108   R105 with 1.1 times the span plus 5 um        -90.9 to -16.1, +10.3       sign-off -15.6 ps, +8.6 ps;
                                                                                 7 slew pins
=====  ============================================  ==========================  ==============================

What the runs showed:

* The router's routed repair is what the full band needed: from R82's route
  it halved the miss in one stage without a router fault, where the flow's
  rounds had left up to 50,137 (R95). It takes back the rounds whose routes
  fail, so it works in the few tracks that the band has. Higher effort
  changed nothing (R97), a second call gained nothing (R104), and from a
  route repaired at global route it stalled (R98).
* Held short, the late nets route straighter: the credit loop's worst path
  ran 490 um of wire after the repair of R101, against 753 um in R82, and
  the routed miss fell from -127.7 ps to -91.4 ps. Holding more nets (R102,
  R103, R107) made it slower again, since held nets go first and the
  others then go round; a tighter length (R108) gained 7 ps.
* The ports' budgets explain the correlation of R91 as well: read before
  the wires, the flow placed the mean clock arrival about 40 ps early at
  the inputs. Read again on the extracted wires (R105), the flow's last
  slack came within 6 ps of sign-off's, on the safe side.
* The 7 slew pins of R105 and R108 lie on four nets that the held nets push
  round: ``_14140_`` runs 136 um for 36 um between its pins, ``_13403_``
  128 um for 43 um, ``net1892`` 202 um for 96 um and ``net1133`` 148 um for
  92 um. The routed repair's rounds for them were taken back, since their
  new buffers did not route. Holding the nets over their slew limit as
  well was not tried.
* The last misses at sign-off are the lookup lanes to ``u_bank0`` and the
  credit loop (R105: -17.6 ps at ``u_walker.lk_line[73]`` to
  ``u_bank0/lk_line[73]``; R108: -15.6 ps at ``lk_line[38]``), 23 to 27
  ends by 0.15 to 0.17 ns in all. The credit loop misses at both ends of
  its registers (from the credit registers by -14 ps, into them by -23 ps,
  R105), so useful skew cannot close it.

The three changes went into the flow in commits d2696a9 (tool layer) and
ba9f4fd. Run R109, ``make final-top-reduced`` of ba9f4fd at 8 threads in a
fresh clone holding the bank and base of run R94 (whose stages it ran again
to the same files), started at 37.9%, held 3,270 nets, passed the gate of
detailed routing at -233.7 ps (floor -250 ps), routed without a router or
antenna fault at -90.9 ps and -28.8 ps, and left the ECO stage at -16.1 ps
and +10.3 ps with 0 faults and 17 pins past a limit, as R108. The pin
comparison passed on 624 pins (374 north, 166 south, 41 east, 43 west) and
the equivalence with the base's routed netlist passed (exit 0 in 1 s). The
checks ``flat-timing-reduced`` and ``port-clocks-reduced`` were not run on
it. R110, ``make signoff-pfe_top-reduced`` in that build, beside the bank's
own passed run of R94, passed 27 checks, ``levels``, ``drc``, ``lvs``,
``ir``, ``gatesim``, ``equiv``, ``frozen`` and ``routing`` among them, and
failed ``slack`` and ``electrical``:

.. code-block:: none

   R110 FAIL  slack        35 of 36 items passed, 505 s
   R110         fail setup/func/SS: -0.015623 ns (at least 0), u_walker.lk_line[38]$_DFF_P_/QN to u_bank0/lk_line[38]; 23 of 13888 endpoints miss, by 0.1719 ns in all
   R110 FAIL  electrical   11 of 13 items passed, 503 s
   R110         fail slew/func/SS: 7 pins over; worst _54872_/C 0.358 ns (at most 0.32), _39899_/B 0.3577 ns (at most 0.32)
   R110 PASS  drc          3 of 3 items passed, 3611 s
   R110 PASS  levels       1 of 1 items passed, 0 s
   R110 SIGNOFF FAIL pfe_top-reduced (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, antenna, rebuilt, faults, record

.. image:: ../doc/pictures/pfe_top_reduced_r109_final.png
   :width: 100%
   :alt: reduced top of run R109, routed and filled

The picture shows the reduced top of R109 after its finish stage, drawn by
``flow/picture.tcl`` from its final DEF.

7. Sixth attempt: the last rounds on sign-off's parasitics
==========================================================

R110 left the miss at the lookup lanes into ``u_bank0``, while the flow's
last reading of the same layout put its worst ends in the arbiter's credit
loop (-16.1 ps) and the lanes at about -3 ps. Run R111 traced the
difference on R109's final layout, in the flow's own timer with the
constraints read again on each set of parasitics (scripts outside the
repository, at 4 threads):

* With the SPEF of R110's sign-off run (its ``parasitics/SS.spef``), the
  flow's timer gave sign-off's slack: -15.7 ps at ``u_bank0/lk_line[38]``
  (sign-off -15.6 ps). With the place-and-route tool's extraction of the
  same layout it gave -3.0 ps there and -16.1 ps at
  ``u_arbiter.credit_two[2][33]``, where sign-off reads -0.4 ps. The timer
  is not the cause; the extraction is. Its exact and selective modes read
  alike; an older engine of the tool read every path about 16 ps slower.
* Over the 400 worst ends within 60 ps, the tool's extraction read the
  ends at bank pins a median 7.4 ps better than sign-off (up to 23.1 ps, at
  ``u_bank0/lk_line[76]``) and the ends inside the band a median 13.4 ps
  worse.
* The cause is the clock tree. The two extractions agree on signal wires to
  a few per cent, but of the 497 clock nets, sign-off reads the trunk nets of
  the top's tree 7 to 15% heavier and the leaf nets a median 15% lighter.
  A path between two registers of the band shares most of its tree, so
  this cancels; a lookup path launches from the deep tree of the top (15
  levels) and ends at a bank's clock pin (6 levels), so it does not: at
  ``lk_line[38]`` sign-off's launch is 10 ps later and its capture 4 ps
  earlier.

The router's repair of the ECO stage had therefore worked on the credit
loop, which sign-off passes, and left the lanes, which it fails. That
also corrects the fifth attempt's finding that useful skew cannot close
the misses: in sign-off's reading the credit loop meets, and the lookup
registers have about 440 ps to spare at their own inputs.

The change: a trim stage after the ECO stage (``flow/trim.tcl``, commits
0a6939f and 8ce4c6a) repairs in rounds judged on the parasitics of
sign-off's own extractor. ``flow/extract.tcl`` writes them with OpenROAD
from the round's DEF, with the kit's rules file and via resistances, and
gave a SPEF equal to sign-off's, line for line, on R109's layout. Each
round, with the settings of ``flow/settings/pfe_top_reduced_trim.tcl``:

* moves the clock pin of each register that starts an end under the setup
  margin, with 100 ps to spare at its inputs, to the net ahead of its leaf
  buffer, once per register;
* sizes up the driver of each pin over the slew limit by one to three
  steps, and moves an input port's lone buffer to its port;
* repairs setup and hold to small margins (5 ps and 2 ps), and puts a
  buffer before each pin that still misses hold;
* legalises only new and changed cells, routes the nets that they touch,
  and reads sign-off's parasitics again. The best round stands.

Trial rounds from R109's ECO database (outside ``make``, at 7 or 8
threads; each row is one trial, and its rounds read sign-off's setup,
hold in ps and pins past a limit):

=====  ============================================  ============================================
Trial  Round of repair                               Rounds on sign-off's parasitics
=====  ============================================  ============================================
T1     the ECO stage's full round: every limit       1,376 buffers on 1,329 nets and 696 hold
       repaired to 15%, setup to 10 ps, hold to      buffers; 6,314 nets routed again left
       10 ps                                         19,942 router faults; stopped
T2     drivers of the slew pins sized only; setup    -4.1 / -3.3 / 1;  +0.4 / -8.3 / 1
       to 3 ps, hold to 2 ps (8 threads)
T3     T2, and a clock moved only with 30 ps of      -17.0 / +8.7 / 2 (the lookup registers kept
       hold room after it; the port's buffer moved   their clocks); stopped
T4     T3 with 15 ps of hold room (7 threads)        -20.7 / -2.5 / 0;  -20.2 / -2.6 / 0;  -0.5 / -2.6 / 0
T5     T3 with no hold room, each register moved     -7.6 / -2.1 / 0;  -3.2 / -1.7 / 0;  -5.8 / -1.7 / 0
       once (7 threads)
T6     T5, setup to 5 ps, buffers before the pins    -9.1 / +0.7 / 0;  -7.6 / +1.2 / 0;  -5.4 / +1.2 / 0;
       that still miss hold (8 threads)              -2.5 / +1.2 / 0
=====  ============================================  ============================================

What the trials showed:

* A round must change few cells: with every limit repaired to its margin
  (T1), the tool's design repair rebuffered 1,329 nets and the band could
  not route them. Sized drivers and a moved port buffer cleared all 7 slew
  pins in one round (T2 to T6): the last was ``scan_in[51]``, whose buffer
  stood far from its port.
* Moving the lookup registers' clocks is what closes the lanes; a hold
  room that kept them (T3) lost the round. A register moved twice (T2)
  left its scan successor 7.7 ps short of hold, which the tool's hold
  repair could not mend; a register moves once since T5, and a buffer
  before the pin mends the rest (T6).
* Rerouting the touched nets moves the worst slack by several ps between
  rounds (T5), so the stage keeps the best round it has read, and runs up
  to 8 rounds; T6 gained 2 to 3 ps a round.

* T7 repaired setup to 10 ps from R112's best round (below): -2.1, -0.5
  and -7.3 ps, no better than 5 ps. T8 from that round swapped the
  threshold flavour of 18 cells on the two late paths, which share their
  layout with the cells they replace, so no wire changed: +1.3 ps setup,
  +1.5 ps hold, with sign-off's parasitics exact.

The stage went into the flow in commits 0a6939f, 8ce4c6a and 9464c0e (the
flavour swaps before each reading). The runs below were made by ``make
final-top-reduced`` at 8 threads in a clone of each commit holding the
bank and base of R94 and the reduced route and ECO stage of R109, which
``make -o`` kept, since the ECO stage's repair is that of ba9f4fd:

* R112 (8ce4c6a): 8 rounds read -15.7, -8.8, -1.7, -0.5, -12.0, -1.9,
  -7.3, -5.5 and -6.0 ps of setup, hold +0.4 to +1.5 ps and no pin past a
  limit after round 1, all routed without a router or antenna fault. The
  stage kept round 3, 0.5 ps short at ``u_arbiter.credit_two[0][33]`` and
  ``u_l2_port.fill_tag_q[2]``. Not signed off.
* R113 (9464c0e): 44 cells swapped before the first reading took it from
  -15.7 to +1.7 ps, with the 7 slew pins left; one round cleared them and
  read -8.4 ps, and 17 swaps brought it to +1.2 ps setup and +1.4 ps hold
  with no pin past a limit, where the stage stopped. The finish stage
  routed nothing more. ``make check-pins`` passed (624 pins, strip 4.00%),
  ``make equiv-reduced`` passed (exit 0), ``make port-clocks-reduced``
  passed at both corners, and ``make flat-timing-reduced`` failed at SS
  with -15.3 ps, since it read the router's extraction of the final layout
  (``final.spef``).
* R115 (a308496): the finish stage of the reduced top writes
  ``final.spef`` with sign-off's extractor and reads the constraints again
  on it. Run on R113's trim database at 4 threads, it wrote the same
  final DEF, netlist and database as R113 (equal SHA-256; the GDS differs
  only in its header), read +0.16 ps setup and +1.44 ps hold, and ``make
  flat-timing-reduced`` passed: +1.6 ps setup and +9.2 ps hold at SS,
  +188.8 ps and +1.4 ps at FF.

R114, the sign-off command's whole run on R113's layout (``make
signoff-pfe_top-reduced`` in that clone, beside the bank's passed run of
R94), passed 28 checks, ``slack``, ``electrical``, ``drc``, ``lvs``,
``ir``, ``equiv`` and ``frozen`` among them, and failed ``levels``: at
the run's start ``make`` ran the bank's stages again, since the stage
scripts had changed, and wrote the same database, DEF, netlist and SPEF
as R94 but a GDS that differs from R94's in its header bytes, which the
bank's passed run had not judged. The reduced top's own GDS had merged
R94's bank GDS before that.

.. code-block:: none

   R114 PASS  slack        36 of 36 items passed, 518 s
   R114         setup/func/SS: 0.00137 ns (at least 0), fill_tag[2] to u_l2_port.fill_tag_q[2]$_DFF_P_/D
   R114         hold/func/FF: 0.001418 ns (at least 0), u_walker.lk_line[51]$_DFF_P_/QN to u_walker.hash_line[51]$_DFFE_PP_/SI
   R114 PASS  electrical   13 of 13 items passed, 516 s
   R114         slew/func/SS: 0 pins over; worst _48061_/A 0.3157 ns (at most 0.32)
   R114 PASS  drc          3 of 3 items passed, 4595 s
   R114 PASS  ir           drop/VDD 0.81029 % (at most 2), drop/VSS 0.76629 %
   R114 FAIL  levels       0 of 1 items passed: pfe_bank: no run of its own has judged this GDS
   R114 SIGNOFF FAIL pfe_top-reduced (not signed off): 28 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults, record

R116 ran the same command again in that clone (``signoff run`` as the
make target gives it, without ``make``, so that no stage ran again), with
R94's bank GDS put back, and gave SIGNOFF PASS with the same figures:

.. code-block:: none

   R116 PASS  slack        setup/func/SS 0.00137 ns, hold/func/FF 0.001418 ns
   R116 PASS  electrical   slew/func/SS: 0 pins over; worst _48061_/A 0.3157 ns (at most 0.32)
   R116 PASS  drc          3 of 3 items passed, 4626 s
   R116 PASS  levels       1 of 1 items passed: build/signoff/pfe_bank/report.json says PASS
   R116 SIGNOFF PASS pfe_top-reduced: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Commit bb81117 writes every GDS without the stream's timestamps, so that a
stage run again gives the same bytes.

.. image:: ../doc/pictures/pfe_top_reduced_r113_final.png
   :width: 100%
   :alt: reduced top of run R113, routed and filled

The picture shows the reduced top of R113 after its finish stage, drawn by
``flow/picture.tcl`` from its final DEF (R115's DEF is the same file).

8. Open
=======

The reduced revision's layout of commit 9464c0e (R113) gives SIGNOFF PASS
(R116), with setup +1.4 ps at SS and hold +1.4 ps at FF. Its margins are
thin: the trim stage aims at +1 ps on sign-off's parasitics. A clean
``make signoff`` of the present commit, which would build the bank, the
base and the reduced top in one run and remake the reduced route and ECO
stages that R112 to R116 took from R109, has not been run, and release 1.0
stays on the commit of run R68. The reduced band's starting utilization
stands with its cause in ``signoff/pending``.
