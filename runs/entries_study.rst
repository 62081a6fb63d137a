.. ---------------------------------------------------------------------------
.. entries_study.rst  Entries per bank from the reference model
.. ---------------------------------------------------------------------------

=============
Entries study
=============

1. Purpose
==========

The number of in-flight entries per bank, ``ENTRIES``, must be the smallest
value from 70 to 80 at which the block sustains two lines a cycle with the
bank hash's imbalance. Two lines a cycle is taken as at least 1995 lines per
1000 cycles. An entry is held for about 210 cycles (14 from allocation to the
request pins, the 190-cycle round trip and 6 from the fill pins to its
release, in the first estimate), so an evenly spread load needs 70 entries a
bank and any imbalance needs more. The study was run three times: first with
the planned latencies and the first bank hash, then with the latencies of
the built RTL and the second bank hash, and last with sequential lines among
its shapes and the bank hash of the interface document. The third run sets
``ENTRIES``.

2. Run
======

The study is the cycle model of the reference model (``model/pfe_model.py``),
run as ``make model-study`` or directly:

.. code-block:: none

   python3 model/pfe_model.py study

It models the walker at two lookups a cycle with the lookup broadcast and each
bank's 8-deep skid buffer and stall bit, stage 3 with the even and odd entry
halves, the slice queues, the ready FIFO, four bid slots a bank and the
arbiter's two grants a cycle from different banks. A granted slot is seen
again by the arbiter 4 cycles after its grant. Credits are not modelled, which
stands for credits that never bind. Lines are hashed to banks and slices as
the walker does it.

The latencies of the two runs are listed below. The second run takes the
built chains, whose hops are registered at both pins of a bank, and the
registered enqueue of the slice queues.

===================================  =========  ==========
Step                                 First run  Second run
===================================  =========  ==========
allocation to first bid seen         5          6
grant to request pins                9          10
request pins to fill pins            190        190
fill pins to entry free              6          10
bank stall bit to walker hold        2          2
walker output to skid buffer         2          2
===================================  =========  ==========

The workload repeats 48 descriptors of six shapes with distinct lines, each
at its own base. Three shapes have strides of whole multiples of 128 lines.
The first 3000 cycles are discarded and the next 20,000 are measured. The
whole study takes about 17 seconds.

3. Results
==========

3.1 First run
-------------

The rate and the occupancy of each bank are listed below for every value in
the range. The occupancy is the number of valid entries, averaged over the
measured cycles and at its maximum.

=======  ============  ==================================  ========================
ENTRIES  lines/kcycle  mean occupancy, banks 0 to 5        max occupancy
=======  ============  ==================================  ========================
70       1959.8        68.9 68.7 69.0 69.0 68.9 69.0       70 in every bank
71       1980.0        69.7 69.6 69.8 69.9 69.7 69.8       71 in every bank
72       1992.7        70.3 70.1 70.4 70.4 70.3 70.3       72 in every bank
73       2000.0        70.5 70.5 70.6 70.7 70.5 70.6       73 in every bank
74       2000.0        70.3 70.2 70.4 70.5 70.3 70.4       74 in every bank
75       2000.0        70.3 70.1 70.3 70.4 70.2 70.3       75 in every bank
76 - 80  2000.0        70.3 70.1 70.3 70.4 70.2 70.3       75 in every bank
=======  ============  ==================================  ========================

Below 73 entries the array of some bank is full at times, the walker holds
and every bank loses lookups. From 75 entries up the arrays never fill, and
the demand is 70.3 entries a bank on average with peaks of 75. At 74 entries
each shape alone gives the results listed below.

=============================  ============  ===============
Shape                          lines/kcycle  max occupancy
=============================  ============  ===============
2-D, 32-line rows              2000.0        72
8-line rows, 128-line stride   2000.0        73
2-line rows, 256-line stride   2000.0        73
1-line rows, 128-line stride   2000.0        72
3-D, 16-line rows              2000.0        74
unaligned 40-line rows         2000.0        74
=============================  ============  ===============

3.2 Second run
--------------

The second run, with the built latencies and the bank hash
``(a + (a >> 3) + (a >> 7) + (a >> 12)) mod 6``, gave the results below.

=======  ============  ==================================  ========================
ENTRIES  lines/kcycle  mean occupancy, banks 0 to 5        max occupancy
=======  ============  ==================================  ========================
70       1900.0        68.3 69.0 68.4 68.3 69.1 68.5       70 in every bank
71       1925.7        69.2 70.0 69.4 69.2 70.0 69.4       71 in every bank
72       1948.8        70.1 70.8 70.3 70.1 70.9 70.3       72 in every bank
73       1971.2        71.0 71.7 71.1 71.0 71.7 71.1       73 in every bank
74       1984.7        71.5 72.3 71.7 71.5 72.3 71.7       74 in every bank
75       1992.5        71.8 72.6 72.0 71.8 72.6 72.0       75 in every bank
76       1996.4        72.0 72.8 72.2 72.0 72.8 72.2       76 in every bank
77       1999.0        72.0 72.8 72.2 72.0 72.8 72.2       77 in every bank
78       1999.9        71.9 72.7 72.1 71.9 72.8 72.1       78 in every bank
79 - 80  2000.0        71.8 72.7 72.1 71.9 72.7 72.1       79 to 80
=======  ============  ==================================  ========================

At 76 entries each shape alone gives the results listed below.

=============================  ============  ===============
Shape                          lines/kcycle  max occupancy
=============================  ============  ===============
2-D, 32-line rows              1992.0        76
8-line rows, 128-line stride   2000.0        74
2-line rows, 256-line stride   2000.0        75
1-line rows, 128-line stride   2000.0        75
3-D, 16-line rows              2000.0        76
unaligned 40-line rows         1995.8        76
=============================  ============  ===============

3.3 Third run
-------------

On plain sequential lines the second hash put up to 84 of 444 consecutive
lines into one bank, so at 76 entries that bank ran out of entries and the
walker held: 1987.0 lines per 1000 cycles on a tile of 40 rows of 64 KiB and
on a stream of 8 KiB rows. The third run adds such a tile to the shapes and
the mix, judges every shape as well as the mix, and uses the bank hash

``(a + (a >> 3) + 5 * (a >> 5) + 5 * (a >> 6) + (a >> 7) + (a >> 11) +
(a >> 15) + (a >> 19) + (a >> 23)) mod 6``,

whose low terms deal sequential lines evenly (at most 78 of any 440 in one
bank). It gave the results below.

=======  ============  ===========  ================================
ENTRIES  lines/kcycle  worst shape  mean occupancy, banks 0 to 5
=======  ============  ===========  ================================
70       1921.2        1906.7       69.4 69.4 69.3 69.3 69.4 69.3
72       1970.7        1952.3       71.2 71.3 71.2 71.2 71.2 71.1
73       1989.7        1964.1       72.0 72.0 71.9 72.0 72.0 71.9
74       1997.0        1987.9       72.4 72.4 72.3 72.4 72.4 72.3
75       2000.0        1999.9       72.4 72.4 72.3 72.4 72.4 72.3
76 - 80  2000.0        2000.0       72.2 72.3 72.2 72.2 72.2 72.1
=======  ============  ===========  ================================

At 76 entries every shape, the sequential tile included, gives 2000.0.

Two other changes were tried first and withdrawn. 80 entries with the second
hash gave 1997.7 to 1998.1 on sequential lines in the model, but the bank
then started at 68% utilization in its locked outline, against 62%, and its
global route missed setup by 21 to 37 ps in three trials. The hash
``(a + (a >> 3) + 2 * (a >> 5) + 5 * (a >> 11)) mod 6`` dealt sequential lines
evenly, but ``a >> 3`` and ``2 * (a >> 5)`` cancel mod 3 above bit 4, so rows
of one or two lines at multiples of 6 lines ran at about 1,420.

The hash was chosen on the rates below, for rows of 1, 2 and 3 lines,
aligned and unaligned, at 18 byte pitches from 384 B to 8 MiB, from two
bases (180 cases, 1,500 cycles of warm-up and 5,000 measured).

==============================  ============  ===========
Figure                          second hash   final hash
==============================  ============  ===========
lowest case                     349.6         1793.6
cases below 1995                116           69
cases more than 50 lower        --            0
cases more than 50 higher       --            68
one-line rows at 1 to 8 MiB     349.6         1870.8 to 2000.0
==============================  ============  ===========

Over one-line rows at every pitch from 1 to 199 lines from a base of 2^32
bytes, the final hash averages 1900 lines per 1000 cycles against 1832, and
its worst pitch is 116 lines (1435). The model's spread check gives a worst
share of 0.269 (``python3 model/pfe_model.py hash``).

4. Choice
=========

``ENTRIES`` is 76. It is the smallest even value at which the third run's
mix and every one of its shapes sustain two lines a cycle (at least 1995
lines per 1000 cycles), and the count must be even because the two
request-buffer macros hold the even and the odd entries. At 74 the mix gives
1997.0 and the worst shape 1987.9.

5. Limits and what was not checked
==================================

In the first run, short rows at a stride of a multiple of three lines kept
the line number modulo 3 constant, so the first bank hash sent them to two
banks only, at about 715 lines per 1000 cycles. That hash was replaced. With
the hash of the interface document no bank takes more than 27% of the lines
of a one-line-per-row walk at any row pitch from 1 to 199 lines, in windows
of 420 lines (``python3 model/pfe_model.py hash``, worst share 0.269). Rows at
a power of two of 2^24 lines or more fall in three banks, and at three times
such a power in one.

The model takes every lookup as a distinct line or a merge that costs
nothing. Second requests, tiles waiting for a slot, refusals, credits, the
acknowledgement queue and the macro write ports are not modelled. The figures
are from the reference model only, and the testbench's sustained workload
measures the RTL.
