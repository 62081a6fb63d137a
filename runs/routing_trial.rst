.. ---------------------------------------------------------------------------
.. routing_trial.rst  First clock tree and routing of both levels
.. ---------------------------------------------------------------------------

=============================
First clock tree and routing
=============================

1. Runs
=======

Run R08 took the bank of commit 20749f4 through its clock tree, repair,
global and detailed routing, fill and GDS merge, and the top through its
clock tree to global routing, on the stage scripts of commit 6c5d9af. Run
R09 tried a region that held the top's logic at the centre of the band.
Runs R10 and R11, on the files of commit 9aacd66, set the bank's outline
again and moved the credit wire out of the arbiter's input stage.

2. Bank
=======

The bank routed clean. Its stages gave the figures below, setup at SS and
hold at FF.

=============  ==============  =========  =====================  =======
Stage          Setup WNS, TNS  Hold WNS   Overflow, router DRC   Runtime
=============  ==============  =========  =====================  =======
place          +27.0 ps, 0     --         --                     28 s
clock tree     +7.0 ps, 0      +10.1 ps   --                     61 s
global route   +4.8 ps, 0      +12.5 ps   0                      62 s
route          +13.7 ps, 0     +6.9 ps    0 DRC, 0 antenna       35 s
=============  ==============  =========  =====================  =======

The tree has 10,425 sinks and 1,335 buffers, with insertion delays of 327 to
342 ps, 14.7 ps of skew and a worst register clock slew of 37 ps. The
register files' clock pins are hung on the nearest register leaf after the
tree is built. The first detailed route left 287 violations at the eastern
register file's pins with a 4.32 um gap between the macros. A gap of
4.312 um puts both macros' pins at the same place against the M5 tracks and
leaves none. The first sign-off of the routed bank failed port_buffers on 16
inputs, and inputs now get port buffers. The sign-off groups below were then
run on the routed bank (``--only slack,electrical,clocks,placement,routing``).

.. code-block:: none

   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed

The clocks check had not finished after 30 minutes and was stopped, so it
is not judged here. DRC, LVS, power and IR drop were not run.

3. Top
======

The top's ``clk`` tree reaches the six bank clock pins at 296 ps and the
top's registers at 676 ps, the difference being the banks' own insertion
delay from their views. The ``ring_clk`` tree reaches the ring node at the
west end and the ``ring_out_`` registers at the east edge at about 715 ps,
with 2 ps of skew. After the tree and repair, setup missed by 192 ps at a
placement density of 0.50 and by 95 ps at 0.70, mostly in the arbiter, and
hold missed by about 70 ps, where hold repair found no room in the rows
near the failing endpoints.

Global routing did not close. The router's own count of the shortfall at
the worst vertical cut of the band is given below for each attempt.

======  =============================  ==============  ============
Run     Placement                      Nets across     Tracks
======  =============================  ==============  ============
R08     density 0.50                   1,133 (x 644)   1,102
R08     density 0.70                   1,093 (x 311)   1,021
R09     logic held in a 383 um region  1,107 (x 434)   1,012
        at the band centre
======  =============================  ==============  ============

The long lanes to the banks, the bids and the ring make up only about 330
of these nets. The rest are the nets inside the walker, tracker and arbiter,
which a band of 21.3 um must carry along its length wherever the logic
stands. Lower layer adjustments only moved the shortfall. The region of R09
also lengthened the lanes from the centre to the outer banks, and the placed
setup slack fell from -21.4 to -486.8 ps on walker-to-bank lanes, so it was
dropped.

4. Bank outline and credit wire (R10, R11)
==========================================

The bank's array shrank after its outline was set, which left it at 56.9%.
Run R10 narrowed the bank to 137.2 um (a whole number of sites, 0.024 um
off the M5 grid as before) and it starts at 62.0%. It routed clean with
+31.5 ps of setup and +10.6 ps of hold. The narrower die moved the top's
placement, and the credit returns from the south port registers then missed
by 304 ps on their way into the arbiter's decoded return registers. The
returns now cross that wire in a register stage of their own before the
decode, which costs one cycle of credit latency, and the placed top met
setup with +10.8 ps, all ten worst paths in the arbiter. After its clock
tree the top missed by 70.7 ps of setup and 75.1 ps of hold, and global
routing counted 1,161 nets against 1,077 tracks at x = 599 um.

Run R11 tried a wider and shorter bank (148.4 by 109.1 um), which gives the
die 7.3:1. The bank routed clean at 62.5%, but the placed top missed by
90 ps on the credit transfer registers, so R10's outline was kept at 6.2:1.

5. Reduced outline (R12)
========================

Run R12 placed and globally routed the reduced top from the base's netlist
and the routed bank's views of commit 9aacd66. The figures of both
revisions are listed below.

=========================  =====================  =======================
Figure                     Base (R10)             Reduced (R12)
=========================  =====================  =======================
die height                 142.290 um             136.598 um
band height                21.330 um              15.638 um
starting utilization       25.5%                  35.4%
placed setup WNS           +10.8 ps               -525.9 ps
setup after clock tree     -70.7 ps               -143.6 ps
hold after clock tree      -75.1 ps               +6.5 ps
global route               1,161 nets on          1,963 nets on
                           1,077 tracks           1,539 tracks
=========================  =====================  =======================

The reduced placement put the credit transfer registers 270 um east of the
credit pins, with an unbuffered wire, so the credit wire that R10 fixed in
the base failed again. The pin comparison of the two placed layouts passed:
374 north, 166 south, 41 east and 43 west pins, the die 5.692 um (4.00%)
shorter at the north edge, and the six banks at the same coordinates. Its
bad case fails on its seven faults.

6. Next
=======

The band needs about 25% more horizontal tracks at its busiest cut. A
taller band is the direct fix, and it also serves the reduced revision,
whose band is 5.7 um shorter. It moves the outline away from the
specification's 15% band, so it is an architecture change that needs its
own review.
