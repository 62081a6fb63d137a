.. ---------------------------------------------------------------------------
.. sequential_rate.rst  Sequential lines, bank hash and the rebuilt levels
.. ---------------------------------------------------------------------------

===============
Sequential rate
===============

1. Cause
========

With the first bank hash, ``(a + (a >> 3) + (a >> 7) + (a >> 12)) mod 6``,
76 entries a bank sustained 1987 lines per 1000 cycles on plain sequential
lines at a 190-cycle round trip, against the goal of 1995. The hash moves by
9 every 8 lines, so four banks take 3 of every 16 lines and two take 2, and
over the 430 or so lines in flight one bank takes up to 84 against an average
of 73. That bank runs out of entries, its stall bit holds the walker, and
every bank loses lookups. The testbench's workload of 32-line rows at an
8 KiB pitch never showed it. The same run found the bank's checks armed only
after eight cycles of reset and the register-pairing waiver of the bank's
sign-off wider than its cause.

2. Eighty entries
=================

The first mend raised ``ENTRIES`` to 80, inside the accepted 24 to 80. The
reference model gave 1997.7 to 1998.1 on sequential lines. The bank, in its
locked outline, did not close at its global route, where detailed routing
starts only within 20 ps of met.

=====  ===========================================  ===========  ==============
Run    Bank                                         Setup at GR  Utilization
=====  ===========================================  ===========  ==============
R121   76 entries, the bank of run R94              -11.6 ps     72.2%
R118   80 entries                                   -25.1 ps     73.6%
R119   80, queue gate enables off the tail compare  -30.2 ps     --
R120   80, repair's price of area raised            -37.0 ps     77.7%
=====  ===========================================  ===========  ==============

The worst paths of R118 ended at the enables of the slice queues' clock
gates, which are clocked about 200 ps before the launching registers. With
those enables taken off the pop's tail compare in R119, the enables of the
entries' gates came next. The bank also started at 68.3% against the
specified 62%, and 62% needs 17,745 um2 of die against the locked 16,500.
80 entries were withdrawn, and the RTL of R119 and the setting of R120 were
not kept.

3. Bank hash
============

``ENTRIES`` stays 76 and the bank hash changes. The hash was chosen in the
reference model (run record "Entries study", section 3.3) after two forms
that the design review broke: one that cancelled mod 3 at multiples of 6
lines, and one with no term between ``a >> 7`` and ``a >> 16``. The final
hash, ``(a + (a >> 3) + 5 * (a >> 5) + 5 * (a >> 6) + (a >> 7) + (a >> 11) +
(a >> 15) + (a >> 19) + (a >> 23)) mod 6``, deals sequential lines evenly and
keeps a term every four bits above the low ones.

4. Top
======

The bank's RTL of R117 is that of the signed-off bank of R94 apart from its
checks, so only the top changed. The credit arbiter beside the walker is the
top's critical loop, and the hash's cells moved it.

=====  ==========================================  ======  ===========  ===============
Run    Hash                                        Cells   Setup at GR  Result
=====  ==========================================  ======  ===========  ===============
R123   first hash (trial)                          30,045  -26.3 ps     GDS
R122   six terms, sum of shifted residues          30,692  -108.5 ps    48 router faults
                                                                        after the ECO
R124   nine terms, sum of shifted residues         30,956  -151.8 ps    stopped
R125   nine terms, per-bit weights                 29,060  -4.2 ps      GDS
=====  ==========================================  ======  ===========  ===============

Summing nine shifted residues cost 2 x 9 x 21 digit additions a lane. Since
2 is -1 mod 3, the weighted sum of shifted copies is, mod 3, a fixed weight of
0, 1 or 2 on each address bit, and mod 2 the parity of the bits at the odd
weights' shifts. Counted so, the nine-term hash is smaller than the first
hash. R125 routed at -60.8 ps and its ECO stage closed at +22.2 ps setup and
+11.9 ps hold on the flow's parasitics, with no router fault.

The reduced top of R126 starts from R125's routed database. Its global route
read -206.5 ps (floor -250 ps) and its detailed route -78.1 ps. The ECO
stage's routed repair closed it at +11.2 ps and +7.6 ps, and on sign-off's
own extraction the trim stage read +12.9 ps setup, +5.9 ps hold and no limit
over in its round 0, so it changed nothing. The whole reduced flow took 24
minutes at 8 threads.

.. image:: ../doc/pictures/pfe_top_r125_final.png
   :width: 100%
   :alt: base top of run R125, routed and filled

.. image:: ../doc/pictures/pfe_top_reduced_r126_final.png
   :width: 100%
   :alt: reduced top of run R126, routed and filled

.. image:: ../doc/pictures/pfe_bank_r117_final.png
   :width: 40%
   :alt: bank of run R117, routed and filled

5. Reset arming and register pairing
====================================

The bank's immediate checks are armed by any reset seen at the bank once the
five reset flops from ``rst_n`` have been clocked, so a reset of the
documented four cycles arms them and power-up state cannot. The waiver of
the bank's sign-off lists ``u_issue.delay_lane*`` only. Its ``rtl`` check on
the layout of R117 passed in 294 s:

.. code-block:: none

   PASS  rtl          6 of 6 items passed, 294 s
         pass registers: 10421 of 10421 registers' next states proved equal to the RTL
         pass outputs: 241 of 241 outputs proved equal to the RTL

6. Testbench and sign-off
=========================

The bank's first whole sign-off run on this design (R127, on the machine of
R117 to R126) was cut off by the machine's shutdown during its timing audit.
Its ``mutants`` check had failed, with 25 of the 30 mutants drawn over all
modules caught against the 26 needed. Four of the five survivors lay in
paths that the directed runs never reached: a bid slot never filled, a lock
that left a queued request queued, a fill that also cleared the entry's
other request, and a merge that lost sector 3 of a tile slot. Commit
71f83b5 added runs at the ports for them (test plan, sections 4.4 to 4.6)
and changed no RTL. The fifth changes only report fields that their own
valid bits mask, and no port shows it.

The build folder was lost with that machine. Run R128 built every level
again from the same layout inputs in a clean folder on another machine, at
8 threads. Every stage gave the flow figures of R117, R125 and R126, and the
project's 12 own checks passed. The bank's whole sign-off run on that folder
(R129) gave SIGNOFF PASS, and CI of the same commit passed 30 of 30 steps
(R132). The runs of both tops (R130, R131) were cut off by that machine's
shutdown during their timing audits, with no verdict.

Run R133 built every level a third time, in a clean folder on the next
machine, from commit 0d78c99, whose layout inputs are those of 563db69.
Every stage gave the figures of R128 again, the 12 own checks passed, and
the whole sign-off runs of the three levels (R134 to R136) ran on that
folder as separate commands: the bank first, with the command of ``make
signoff-pfe_bank`` at six jobs beside the end of the build, since the top's
``levels`` check reads the bank's run, and then both tops side by side
through their ``make`` targets.

=====  =========  =============  ===========  ===========  ========  ==========
Run    Level      Verdict        Setup (SS)   Hold (FF)    IR drop   Mutants
=====  =========  =============  ===========  ===========  ========  ==========
R127   bank       cut off        --           --           --        25 of 30
R129   bank       SIGNOFF PASS   +18.3 ps     +10.4 ps     0.40%     29 of 30,
                                                                     18 of 20
R130   top        cut off        --           --           --        --
R131   reduced    cut off        --           --           --        --
R134   bank       SIGNOFF PASS   +18.3 ps     +10.4 ps     0.40%     29 of 30,
                                                                     18 of 20
R135   top        SIGNOFF PASS   +17.2 ps     +11.4 ps     1.60%     26 of 30,
                                                                     18 of 20
R136   reduced    SIGNOFF PASS   +10.4 ps     +6.0 ps      1.61%     26 of 30,
                                                                     18 of 20
=====  =========  =============  ===========  ===========  ========  ==========

The IR column gives the worse rail. The bank's run (R134) took 137
minutes, most of them in the timing audit, and CI of commit 0d78c99 (R137)
passed 30 of 30 steps beside it in 19 minutes. The two tops then ran side
by side at four jobs each, the base in 76 minutes and the reduced top in 83,
most of them in DRC and the mutants. The bank's report ends:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 1862 s
         note: survivor 4 (all): rtl/pfe_bank_chains.sv:224: 'ld_in_valid_q[r] || own_landed_valid[r]' stuck at 1, in the logic of u_chains.ld_out
   PASS  sdc          20 of 20 items passed, 8215 s
   figures: ... bench_lines_per_kcycle=2000 bench_entries_per_bank=76 bench_round_trip_cycles=190 ... setup_slack_ns=0.01829 hold_slack_ns=0.010412 ...
   SIGNOFF PASS pfe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base top's:

.. code-block:: none

   PASS  ir           2 of 2 items passed, 1402 s
   PASS  mutants      2 of 2 items passed, 3543 s
   PASS  drc          3 of 3 items passed, 4509 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... bench_lines_per_kcycle=2000 ... power_mw=179.75 ... setup_slack_ns=0.017231 hold_slack_ns=0.01142 ... outline_aspect=6.578
   SIGNOFF PASS pfe_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The reduced top's:

.. code-block:: none

   PASS  frozen       3 of 3 items passed, 232 s
   PASS  ir           2 of 2 items passed, 1974 s
   PASS  mutants      2 of 2 items passed, 3696 s
   PASS  drc          3 of 3 items passed, 4561 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... bench_lines_per_kcycle=2000 ... power_mw=179.36 ... setup_slack_ns=0.010416 hold_slack_ns=0.005952 ... outline_aspect=6.8521 strip_share=0.040006
   SIGNOFF PASS pfe_top-reduced: 30 passed; not applicable: antenna, rebuilt, faults, record
