.. ---------------------------------------------------------------------------
.. release.rst  Whole sign-off runs of the kept history
.. ---------------------------------------------------------------------------

==============
Release runs
==============

1. Runs
=======

Each run below is one ``make signoff`` at 8 threads in a fresh clone under
``/var/cache``, with an empty build folder and without the locked limits'
source folder, so the sign-off command's ``lock`` check reads "there is no
lock" and compares nothing; the limits files in ``signoff/`` are the
locked ones unchanged (``signoff lock`` passed on them, commit 0287aea).

=====  =======  =========================================================
Run    Commit   Scope
=====  =======  =========================================================
R56    61fc795  ``make signoff``, whole
R68    bc0eec0  ``make signoff``, whole
R69    bc0eec0  ``make signoff-pfe_top`` alone, on a copy of R68's routed
                bank and base top, run beside R68 to give the top's
                verdict sooner
R94    18ed2f4  ``make signoff``, whole
=====  =======  =========================================================

2. Run R56
==========

R56 rebuilt both levels from the RTL of the kept history. The bank and the
base top came out as in runs R26 and R50: the bank at +12.0 ps setup and
+10.8 ps hold, the top at +21.4 ps and +10.2 ps after its two ECO rounds,
both with no router or antenna violation, and their routed layouts draw
pictures identical byte for byte to those committed from R26 and R50. The
reduced top failed at global route as in R53 (run record "Reduced
revision").

.. code-block:: none

   R56 SIGNOFF PASS pfe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   R56 PASS  slack        36 of 36 items passed, 601 s
   R56 PASS  sdc          20 of 20 items passed, 7370 s
   R56 ERROR slack        0 of 1 items passed, 15 s
   R56         error run: corner TT: there is no file build/pfe_bank/views/pfe_bank.typical.lib
   R56 signoff: failed: final-top-reduced signoff-pfe_top signoff-pfe_top-reduced check-pins equiv-reduced flat-timing-reduced port-clocks-reduced

The bank's whole sign-off run passed, with the setup and hold of R51
(+18.3 ps and +10.4 ps). The top's run stopped on nearly every check with
an error: the bank's typical view, which the top's configuration reads,
was never built, because ``make signoff`` asked only for the layouts, and
the layout goals make the bank's slow and fast views. Earlier runs had
found the view left by other targets. The run was stopped after its
routing, LVS, bench, coverage and placement checks had passed, and commit
bc0eec0 makes the top's sign-off runs build the bank's three views first.
The own checks of the bank and the base top passed: scan shift (8 and 52
chains), the reset check, the floorplan check, equivalence (the top in
17 s), flat timing (+12.0 ps setup at slow, +10.2 ps hold at fast), the
port registers' clocks (within 19.0 ps of their mean) and the slack check.
The reduced revision's steps failed for want of its routed layout. A
``make handoff`` after building the bank's views passed for the bank and
the base top and stopped on the reduced top, which has no routed layout.

3. Runs R68 and R69
===================

R68 is ``make signoff`` of commit bc0eec0, started when R56's bank run had
ended. It rebuilt the bank and the base top to the same figures as R56,
and the reduced top again failed at global route. The bank's sign-off run
gave SIGNOFF PASS, with the figures of R51 and R56.

.. code-block:: none

   R68 PASS  slack        36 of 36 items passed, 1127 s
   R68 PASS  ir           2 of 2 items passed, 1606 s
   R68 SIGNOFF PASS pfe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The bank's IR drop is 0.39% on each rail against its 1.0% share, worst at a
register file and at a hold buffer.

R69 ran the top's step alone on a copy of R68's routed bank and base top,
so that the top's verdict was known before R68 reached it. Every check but
``levels`` passed. ``levels`` failed as in R52: the copy held no run of the
bank's own, which judges the bank's GDS before the top may use it. In R68
the top's run follows the bank's run in one build.

.. code-block:: none

   R69 PASS  slack        36 of 36 items passed, 584 s
   R69 PASS  ir           2 of 2 items passed, 1286 s
   R69 PASS  gatesim      24 of 24 items passed, 2217 s
   R69 PASS  sdc          21 of 21 items passed, 2356 s
   R69 PASS  drc          3 of 3 items passed, 4706 s
   R69 FAIL  levels       0 of 1 items passed, 0 s
           fail pfe_bank: no run of its own has judged this GDS; see 'signoff help levels'
   R69 SIGNOFF FAIL pfe_top-base (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its setup and hold (+15.8 ps at SS, +8.3 ps at FF) and its area and aspect
(126,690 um2, 6.578) are those of R52 and R54. Without a bank run in its
build the IR check reads the top's own cells only, 0.54% on VDD and 0.57%
on VSS, worst at a clock buffer of the centre channel, as in R52; with the
banks' power, in R54, it read 1.54% and 1.60%. The mutants check left six
survivors of the draw (four of all, two of the control set) and passed.
DRC ran on 258 of the die's 1,288 windows, as the command draws them.

R68 then ran the top's step after the bank's in one build, and it gave
SIGNOFF PASS with ``levels`` passed, the IR drop now counting the banks'
power. The reduced top's run errored on its missing routed layout, and the
own checks that compare it with the base failed, each after building the
reduced top again up to its failed global route. Every other own check
passed with the figures of R56. R68 took 4 h 23 min, from 20:34 to 00:57.

.. code-block:: none

   R68 PASS  ir           2 of 2 items passed, 912 s
   R68 PASS  drc          3 of 3 items passed, 4293 s
   R68 PASS  levels       1 of 1 items passed, 0 s
   R68 SIGNOFF PASS pfe_top-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   R68 signoff: failed: final-top-reduced signoff-pfe_top-reduced check-pins equiv-reduced flat-timing-reduced port-clocks-reduced

The top's IR drop is 1.54% on VDD at ``u_bank0`` and 1.60% on VSS at
``u_bank5``, against its 2.0% share, as in R54; with the bank's 0.39% the
sum stays under 3%. ``runs/signoff.csv`` holds what the runs of R68 wrote.
Release 1.0 is tagged on the commit that records R68; the commits after
bc0eec0 change only documents and records.

4. Run R94
==========

R94 is ``make signoff`` of commit 18ed2f4, after the tag, from a fresh
clone at 8 threads, from 06:01 to 10:05 (4 h 4 min). The bank and the base
top came out with the routed files of R68, and both whole sign-off runs
gave SIGNOFF PASS with R68's figures (bank +18.3 ps setup, +10.4 ps hold;
top +15.8 ps, +8.3 ps, 126,690 um2). The reduced top of that commit stopped
at the gate of detailed routing as in R88, so its sign-off run and its own
checks failed; every other own check passed.

.. code-block:: none

   R94 SIGNOFF PASS pfe_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   R94 SIGNOFF PASS pfe_top-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   R94 signoff: failed: final-top-reduced signoff-pfe_top-reduced check-pins equiv-reduced flat-timing-reduced port-clocks-reduced

The reduced flow of the next commits was run in R109 and R110 (run record
"Reduced revision"), not in a whole ``make signoff``.
