.. ---------------------------------------------------------------------------
.. band_closure.rst  Runs of the band at 15% of the height
.. ---------------------------------------------------------------------------

==========================
Band at 15% of the height
==========================

1. Change
=========

The outline of runs R14 to R23 gave the band 24.7% of the die's height and
missed the locked area bound (141,169 um2 against 127,000 um2). The runs
below take the band back towards 15%. The bank leaves M6 to the top: its
signals route on M2 to M5, M6 holds only its supply straps, and its
abstract blocks M6 only at those straps and, from run R37, over a strip of
1.0 um along its north pins. The two register files stand one above the
other along the west edge, and the lookup, bid, grant and credit pins sit
near the logical east edge of the north side. The bank is 144.936 by
112.05 um. Every run used 8 threads (6 or 7 in the side-by-side trials,
whose banks came out the same as at 8). Runs R24 to R37 were made on the
working tree that led to the commit of this record.

2. Bank
=======

The bank was judged at global route first, as its signals lost M6.

=====  =======================================  ============  =========  ============
Run    Change                                   Global route  Routed     Router DRC
=====  =======================================  ============  =========  ============
R24    M2 to M5, pins in 50 um near east end    -6.9 ps       +8.6 ps    0
R25    north pins in 22 um at the corner        -32.9 ps      (stopped)  --
R26    as R24, tie cells in groups              -14.4 ps      +12.0 ps   0
=====  =======================================  ============  =========  ============

At global route of R24, M2 to M5 were used to 48%, 52%, 66% and 43%, with
224 gcell edges over their adjusted capacity and none short of tracks, so
the bank routes without M6, as its wire length had suggested. In R25 the
205 north pins were packed into 22 um at the north-east corner, so that the
band's wire to the farthest bank would stay at 340 um. The grant register
then stood in the corner, far from the queues' clock gates that it
enables, and the path from ``gnt_slot_q`` to a queue group's clock gate
missed by 32.9 ps. The span went back to 50 um, 6 um from the corner, which
puts the farthest pin of ``u_bank0`` 375 um from the die's centre. R26 is
the bank of the later top runs: +12.0 ps setup at SS and +10.8 ps hold at
FF after routing, with no router or antenna violation.

3. Top at 15% and 15.5%
=======================

=====  ===============================  ========  =========  ======================================
Run    Change                           Placed    Tree       Global route
=====  ===============================  ========  =========  ======================================
R27    band 15%, density 0.70           -265.4    -171.1     failed: overflow over ``u_bank4``
R28    density 0.90                     -31.1     -76.2      failed: 396% at (444.6, 111.7)
R29    regions for the units            --        --         legalisation failed on 405 cells
R30    band 15.5%, density 0.80         -30.8     -98.1      failed: 176% at (477.7, 103.7)
R31    no rows in the channel above     -63.3     -96.6      failed: 647% at (476.5, 111.7)
       the L2 port registers
=====  ===============================  ========  =========  ======================================

Slacks are setup at SS in ps, after each stage's repair.

R27 is the plan's first attempt: tracks over the banks. The long band
wires did take M6 over the banks (M6 was 17% used over the die), but the
placer spread the top's units along the band at the density of 0.70: the
arbiter's registers stood between 435 and 785 um, the tracker's between 134
and 277 um and the walker's between 345 and 796 um, because each unit is
drawn towards the six banks' pins. The credit loop missed by 107 ps and
the credit return's broadcast by 265 ps. At a density of 0.90 (R28) the
units closed up and the placed slack came to -31.1 ps, but the centre of
the band overflowed. The crowding lies between x 400 and 500 um, in the
band and in the centre channel, where the 205 north pins of ``u_bank2``
and of ``u_bank3``, which now face the centre, meet the descriptor and
retire pins, the south traffic up the channel and the densest logic.

R29 is the second attempt, aimed at the spread: the registers of the
walker and descriptor queue, of the arbiter and of the tracker were each
held in a stretch of the band by data flow, west to east, and their logic
left free. The placer did not keep the groups inside their regions, its
repair estimated the credit loop 1,038 ps short, and legalisation failed on
405 cells. The regions script was not kept.

R30 gave the band 15.5% of the height, the most that the locked area
allows with channels of 11.88 um, at a density between those of R27 and
R28. The centre still overflowed. Some 1,600 cells, mostly the arbiter's
logic, had filled the centre channel's rows between 60 and 100 um. R31 is
the third attempt, aimed at the centre: the channel kept rows only for the
L2 port registers at its south end and carried wires above them. The
logic that had used the channel then crowded the band's centre more, and
global routing failed at 647%.

The band at 15% of the height is listed as a miss. Its best figures are
those of R28 and R30: placed within 31 ps, with the band's centre
overflowing at global route. The cause is the centre of the band, where
about 600 pins and the top's densest logic meet in 20 um of height.

4. Top at 17.7%, within the locked outline
==========================================

The locked bounds allow a taller band if the die is narrower. The four
channels away from the centre carry only the chain wires between
neighbouring banks, so they were narrowed from 11.88 to 6.504 um (0.024 um
off the M5 grid, as before), and the band given 17.7% of the height:
912.888 by 138.78 um, 126,691 um2 at 6.58:1, with a band of 24.57 um.

=====  ===================================  ========  =========  =================  ===============
Run    Change                               Placed    Tree       Global route       Routed
=====  ===================================  ========  =========  =================  ===============
R32    band 17.7%, channels 6.504 um        +21.3     +6.8       -139.5, routes     --
R33    tree built for timing                --        -15.6      -776.3             --
R33    density 0.70                         --        -52.0      -136.5             --
R34    R32 routed with the floor lowered    --        --         -139.5             51 DRC, M6
R35    band 24.7%, for comparison           +46.0     +36.4      +21.9              52 DRC, M6
R36    M6 kept off the banks' north edges   --        -4.5       -110.9             144 DRC, M6
       by the top
R37    M6 kept off the north pins by the    see 5.
       bank's abstract
=====  ===================================  ========  =========  =================  ===============

The band of R32 routes globally without a gcell edge short of tracks. Its
setup falls from +6.8 ps after the tree to -139.5 ps at global route. The
worst paths are the credit loop's, all SLVT and over 30 cells deep, and
their launch and capture clocks part by about 115 ps once the tree's wires
are routed: the tree reaches the band's registers some 700 to 870 ps after
the clock pin, because the top's registers are balanced against the banks'
own insertion, and the branches that cross the crowded centre come out
slower than the tree builder estimated. A tree built for timing (R33)
left repair far worse, and a lower density (R33) spread the units again.

Detailed routing of R32 (R34) and of the taller band (R35) left some 50
violations, all on M6 at the banks' north edge (y 114.18 to 114.21 um): the
top's router landed vias from M6 on the banks' M5 north pins, since the
abstract no longer blocked M6 there, and neighbouring landings broke the
end-of-line rules. An obstruction of the top's own over that strip (R36)
turned them into shorts against the obstruction, because the router still
chose its access to the pins from the bank's abstract alone. The bank's
abstract therefore blocks M6 over a strip of 1.0 um along its north edge
(R37).

5. Result
=========

The band of R37 routed clean but missed by 91 ps, so the next runs went
after the two causes that the paths showed.

=====  ==========================================  ==============  =============  ========
Run    Change                                      Global route    After the ECO  Hold
=====  ==========================================  ==============  =============  ========
R39    density 0.90, units kept together           -20.0           -24.8          +9.9
R43    credit loop and top registers on branches   -18.9           +5.0           +9.8
       of their own (6 threads, R39's placement)
R46    R43's tree with the new bank                -18.9           -19.3          +9.8
R48    ECO repair with 25 ps in hand               -18.9           -11.3          +9.7
R49    two ECO rounds                              -18.9           +22.9          +10.2
R50    scan enable repaired in the ECO stage       -18.9           +21.4          +10.2
=====  ==========================================  ==============  =============  ========

At a density of 0.90 the band of 17.7% still routes, and the arbiter keeps
to 142 um of the band, against 185 um at 0.80. Almost every miss of R39
then started at one bid register of the arbiter, and its clock, like that
of every loop register, ran through a tree that split at the die's centre.
The tree now hangs the credit loop's registers on one buffer at their
centre and the top's own clock pins on one buffer beside the clock pin,
before the tree is built, and the tool keeps its branch buffers whole. The
loop's worst pair then shares its clock down to its branch buffer and
loses 8 ps to skew, against 121 ps. The top's registers sit 645 to 708 ps
after the clock pin, against 743 to 897 ps, and the port registers within
19 ps of their mean.

The ECO stage repairs setup with 25 ps in hand, clocks early any register
that starts a miss with 100 ps to spare on its inputs, and works in up to
two rounds. In R48 one round ended with every miss starting at one
register of the credit table, which the round's own repair had made the
worst launcher; the second round of R49 clocked it early and closed.

.. code-block:: none

   R49 eco: round 1 ends at setup -11.3 ps, hold 9.7 ps
   R49 eco: round 2 ends at setup 22.9 ps, hold 10.2 ps
   R50 eco: round 2 ends at setup 21.4 ps, hold 10.2 ps
   R50 unrouted nets: 0, unconnected supply pins: 0, router violations: 0

Results of the top vary by some tens of ps between near-identical inputs:
the same settings gave +5.0 ps on R39's placement and bank (R43) and
-19.3 ps on the later bank (R46), whose netlist differs only by the spare
entry rows that left its layout unchanged. The closure rests on the second
ECO round, which found and mended the remaining launcher each time it ran.

Run R50 is the top of the deciding sign-off run. Its flat timing with the
six banks' own parasitics and its port registers' clocks are given in the
README.

The routed top of run R50 and its centre, and the routed bank of run R26,
are pictured below, drawn by ``flow/picture.tcl``.

.. image:: ../doc/pictures/pfe_top_final.png
   :width: 100%
   :alt: routed top of run R50

.. image:: ../doc/pictures/pfe_top_final_centre.png
   :width: 100%
   :alt: centre of the routed top of run R50

.. image:: ../doc/pictures/pfe_bank_final.png
   :width: 60%
   :alt: routed bank of run R26
