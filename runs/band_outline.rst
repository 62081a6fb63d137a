.. ---------------------------------------------------------------------------
.. band_outline.rst  Taller band and the first routed top
.. ---------------------------------------------------------------------------

====================================
Taller band and the first routed top
====================================

1. Change
=========

Runs R08 to R12 showed that the 21.3 um band of the first outline carries
about 1,080 horizontal tracks at its busiest cut, against about 1,160 nets
(run record "First clock tree and routing"). The outline was changed as the
specification's floorplan section now states, after a review of the changed
plan (design review, section 4). The bank became 154.872 by 104.76 um and
the band 24.7% of the die height. The figures of both outlines are listed
below.

=======================  =====================  =====================
Figure                   First outline (R10)    New outline (R14 on)
=======================  =====================  =====================
bank                     137.2 by 118.8 um      154.9 by 104.8 um
die                      887.7 by 142.3 um      994.0 by 142.0 um
outline                  6.2:1                  7.0:1
band height              21.3 um (15%)          35.1 um (24.7%)
band starting util.      25.5%                  14.0%
bank starting util.      62.0%                  62.4%
=======================  =====================  =====================

The bank was built again on the new outline with the files of commit
5ab2024. It routed clean at THREADS = 8: placed setup +21.2 ps, routed setup
+11.6 ps at SS and hold +8.3 ps at FF, no router or antenna violations.

2. Top runs
===========

Every run below started from the same netlist and the new bank's views,
and each changed one cause that the run before had shown. All global
routes ended without overflow; the router reported at most 13 gcell edges
over their adjusted capacity, each with free tracks.

====  ===============================  ==========  ===============  ===============
Run   Change                           Placed      After the tree   Global route
====  ===============================  ==========  ===============  ===============
R14   new outline                      -43.4 ps    -105.0 / +9.9    -68.0 / +10.3
R15   scan pins above their banks      -4.3 ps     -58.2 / +1.0     -112.8 / +1.0
R16   SLVT open to repair              +20.0 ps    -39.0 / -93.1    -35.5 / -111.5
R17   repair price, wide late nets,    +23.9 ps    +36.3 / +10.0    +10.2 / +12.6
      port regions at 30%
====  ===============================  ==========  ===============  ===============

Slacks are setup at SS and hold at FF after each stage's repair. In R14 the
worst paths ran from the scan pins at the north centre to the scan inputs
of ``u_bank0`` and ``u_bank5``, 420 um away, which functional mode times
against the core clock:

.. code-block:: none

   Startpoint: scan_in[4] (input port clocked by clk)
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by clk)
    380.8 1076.1 ^ input external delay
      5.1 1415.3 ^ u_bank0/scan_in[4] (pfe_bank)
          -105.0   slack (VIOLATED)

Each bank's scan pins now stand above that bank. R15 was then held by the
credit arbiter's one-cycle loop, 902 ps of logic from ``low_q`` to
``credit_one`` in LVT and RVT cells, with its launch and capture clocks on
branches that part after the fifth level of the tree. With SLVT cells open
to repair (R16) the loop met, and two faults were left. Hold at the input
port registers missed by up to 111 ps, and repair reported that it found no
room in the rows for more hold cells, since the port regions were filled to
50%. The lanes from the walker to ``u_bank0`` and ``u_bank5`` missed by up
to 80 ps on 404 um of wire with eleven small buffers, 1.41 ps/um where the
timer gave 0.34 ps/um as reachable. R17 kept the port regions at 30%, and a
hook of the tool layer raised repair's price of area for period and gave
long late nets wider wires. Both misses closed.

3. Routed top (R17)
===================

R17 went on through detailed routing, the ECO stage and fill to a merged
GDS. The router converged in seven passes, 3,632 violations in the first
and none from the sixth. The figures are listed below.

==================================  ==========================
Figure                              R17
==================================  ==========================
global route, new session           -23.6 ps setup
routed setup at SS                  +0.2 ps
routed hold at FF                   +9.5 ps
router violations, antennas         0, 0
ECO stage                           nothing to repair
top cell area after routing         about 6,590 um2
flat setup at SS, func mode         +0.2 ps
flat hold at SS and at FF           +24.5 ps, +8.3 ps
port registers from their mean      5.4 ps (SS), within 30 ps
==================================  ==========================

The flat figures come from the project's flat timing check, which links
the top's and the bank's routed netlists with their parasitics, one corner
a session. A new session reads the global route 34 ps worse than the stage
that wrote it, so the top's floor for detailed routing is -40 ps. The ECO
stage's repair branch did not run, since the routed top met both margins.

The picture below is the routed top of run R19, the rebuild of R17's flow
after the bank's clock fix (run record "Sign-off of the new outline").

.. image:: ../doc/pictures/pfe_top_r19.png
   :width: 100%
   :alt: routed top of the new outline

4. Not checked here
===================

The whole sign-off runs of both levels on this outline are recorded in
"Sign-off of the new outline". The reduced revision of this outline is
recorded there too.
