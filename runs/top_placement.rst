.. ---------------------------------------------------------------------------
.. top_placement.rst  Placed timing of the top at 952 ps
.. ---------------------------------------------------------------------------

=====================
Top placement closure
=====================

1. Runs
=======

Runs R03 to R07 placed both levels at 76 entries on the outline of the
specification (die 955.1 by 142.3 um, banks of 148.4 by 118.8 um, band of
21.3 um), with port registers fenced at their pins, timing-driven placement
and setup repair at SS. The bank met setup in every run. The top went from
-500.6 ps to -21.4 ps, against the target of -48 ps (5% of the period).

2. Before and after
===================

The table below gives the top's placed setup slack at each step.

=====  =================================================  ==========  ==========
Run    Change                                             WNS (ps)    TNS (ns)
=====  =================================================  ==========  ==========
R03    second layout pass, new outline                    -500.6      -251.6
R04    arbiter loop shortened                             -51.2       -15.8
R05    same RTL, new bank view                            -442.4      -226.5
R06    long wires registered before logic                 -1,710.1    -224.4
R07    channel rows over the whole height, inclusive      -21.4       -4.9
       port regions
=====  =================================================  ==========  ==========

3. Causes and fixes
===================

**Credit returns (R03).** All ten worst paths started at the credit input
registers, which stand at the south pins about 120 um from the arbiter, and
ended in the credit table after a decode and the count update. The returns
now pass one register stage next to the arbiter, already decoded one-hot.
The arbiter's own loop then missed by 395 ps. Its counts now hold the
previous cycle's total, only the flags for one credit and for two credits
wait for the grants, and lane 1 no longer waits for the rotating pointer
(R04).

**Placement swing (R05).** The same arbiter RTL placed against a newer bank
view missed by 442 ps, with the loop's flops spread over about 350 um of
the band. A region that held the arbiter's flops at the band centre was
tried and dropped: the flops alone are named after their unit, so the
region held only them, and its worst path moved to the retire counter at
-316 ps. The retire, descriptor and request events now pass a register in
the register file before its counters.

**Fill decode (R06).** The worst paths then ran from the fill tag registers
to the decoded fill lanes, at -1.7 to -1.9 ns over 28 to 31 cells whose
delays were mostly wire. The excerpt below is from R06.

.. code-block:: none

   u_l2_port.fill_tag_mid[4]/QN  ->  u_l2_port.fill_lanes[5]/D
   28 levels  arrival 2597.6 ps  required 887.5 ps  slack -1710.1 ps

The decode had no room near its registers: the centre channel held rows
only in a 21.6 um strip at its south end, and the exclusive region of the
south port registers kept other cells out of most of it, so the placer
spread the decode between the south pins and the band. The channel now
holds rows over the banks' whole height and the port regions are inclusive,
which keeps the registers at their pins and lets their logic stand beside
them. A register stage was also added between the fill pins and the decode.
R07 met the target with all ten worst paths in the arbiter, the excerpt
below.

.. code-block:: none

   rank  slack_ps levels  startpoint                endpoint
   1        -21.4     24  u_arbiter.low_q[4][2]     u_arbiter.taken1_low[3]
   2        -20.5     25  u_arbiter.low_q[7][5]     u_arbiter.credit_two[1][19]

4. Not checked
==============

These slacks come from placement with estimated wires and ideal clocks. No
clock tree, routing or hold analysis was run on them, and the bank's
starting utilization fell to 56.9% once its array shrank, below its 62%
target, so the bank's outline must be set again.
