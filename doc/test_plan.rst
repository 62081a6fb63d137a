.. ---------------------------------------------------------------------------
.. test_plan.rst  Runs and checks of the top-level testbench
.. ---------------------------------------------------------------------------

==================================
gulbarga-pfe test plan
==================================

1. Testbench
============

The top-level testbench ``pfe_tb`` drives ``pfe_top`` at its ports only and
checks it against the interface document. It was written from the
interface, not from the RTL. ``clk`` runs at the period given by the plusarg
``+period_ns`` (0.952 ns by default) and ``ring_clk`` at 8 ns, with a phase
chosen so that the edges of the two clocks never meet. ``scan_en`` and
``scan_in`` are held at 0.

The testbench is built from the files below, compiled in this order.

=====================  ========================================================
File                   Contents
=====================  ========================================================
``pfe_tb_pkg.sv``      hashes, descriptor walk, crossbar model, tile scoreboard
``pfe_tb_if.sv``       clocks, resets and ring input
``pfe_tb_bench.sv``    port monitor, drivers, ring master and waits
``pfe_tb_tests.sv``    the runs
``pfe_tb.sv``          top module, clock generators and the block
=====================  ========================================================

All work on ``clk`` is done once for each rising edge, in the order in which
the block sees its inputs. Request words sampled at an edge are checked
before the credits and fills of that edge are counted, because the block
could not have seen them when it formed the words. A fill at the edge that
accepts a descriptor does not count for that descriptor. Inputs are driven
for the next edge, so there are no races with the block.

A run selects its test with ``+test=NAME``. Every run ends by draining all
traffic, reading STATUS until it reports idle with no tile slot in use, and
comparing DESC_COUNT, RETIRE_COUNT and REQ_COUNT with the testbench's own
counts since the last core reset. It then prints ``BENCH PASS``, or
``BENCH FAIL`` with the number of errors. Each error is printed at once, with
the cycle, the port values and the rule broken, and a run stops after 20
errors. A watchdog ends a run that passes its cycle limit (60,000 cycles for
``workload``, 120,000 for ``random`` and 80,000 for the others).

2. Crossbar model
=================

The crossbar model takes both request lanes, counts the block's credits for
each slice and returns credits and fills on both lanes. A credit returns a
set delay after its request and a fill a set round trip after it, each with
an optional random addition, which reorders them. Directed runs can hold
the credits of a slice, hold the fills of a line, release them at a chosen
cycle or on a chosen lane, and pause all fills. The fills normally take
lane 0 first. They can also be sent one a cycle on lane 0 or on lane 1 alone,
or on lanes chosen at random in each cycle, so that a fill reaches an entry
on either lane whatever lane carried its request.

The model shares the core reset (Integration notes, section 6). At the
first edge that samples ``rst_n`` low it drops every credit and fill in
flight, and at the first edge that samples it high again its counts restart
at 8 credits a slice. Between the sixth low edge and the second high edge
the ``credit_`` and ``fill_`` lanes carry random values, which the block must
ignore. A CREDIT_INIT write is made only while the block is idle and every
credit has come back, and its value is loaded into the model once the write
has been read back.

3. Checks in every run
======================

The checks below run on every edge of every run.

=====================================================  ========================
Check                                                  Rule
=====================================================  ========================
no request for a slice whose count is zero, both       Interface, section 5.2
lanes counted in order
no sector of a line in two requests in flight          Interface, section 5.2
each fill tag in flight at most once, and both         Interface, sections 3.2
requests of one entry for the same line                and 5.2
request slice equals the slice hash of the line        Interface, section 3.3
fill tag names the bank given by the bank hash, and    Interface, sections 3.2
an entry below the entry count                         and 3.3
sector mask not empty, and within the boxes of the     Interface, section 3.2
tiles accepted since reset
each request serves a tile that is outstanding, and    Interface, sections 3.2
its priority is the policy of a tile on that line      and 5.1
each retire names an outstanding tile, and comes       Interface, section 5.1
after a fill of every sector of its box that arrived
after the tile was accepted
``desc_ready`` low while 32 tiles are outstanding,     Interface, sections 5.1
counting a tile that retires in that cycle             and 5.4
``desc_ready``, ``retire_valid`` and ``req_valid``     Interface, section 5.3
low in core reset and at the first three edges after
it; ``ring_out_valid`` low in ring reset alike
no unknown value on a control output after reset       Interface, section 5.3
every ring response has the request's hop, write and   Interface, section 3.4
address fields and arrives within 16 ``ring_clk``
cycles; no ring packet leaves without a request
=====================================================  ========================

The unknown-value check only has an effect in a four-state simulator.

4. Runs
=======

The runs and what each of them covers are listed below. The review cases
are those of the design review, sections 2 and 3.

==========================  ===================================================  ==================
Run                         What it checks                                       Covers
==========================  ===================================================  ==================
``workload``                round trip 190; boxes of 64 rows of 32 lines at      DR-01, DR-15,
                            CREDIT_INIT 31, every line distinct, requests per    DR-20, DR-24,
                            1000 cycles in an 8,000-cycle window after a         DR-25; Interface,
                            1,500-cycle warm-up; then 45,056 sequential lines    section 6
                            at CREDIT_INIT 8 (section 5.1); each bank's mean
                            occupancy
``registers``               reset values and access of every register; writes    DR-09, DR-23;
                            to read-only and unmapped addresses; requests for    Interface,
                            other engines passed on with the hop count less      sections 3.4, 4
                            one after exactly 2 ring cycles; responses passed
                            on unchanged; STATUS and the counters in traffic;
                            STATUS read exactly with one to eight tiles busy
                            and nothing left to walk; a CREDIT_INIT write
                            loads exactly that many credits
``shapes``                  four 40-byte rows at a 40-byte stride, 40 times;     DR-05;
                            rows narrower than a sector; unaligned bases; zero   Interface,
                            and overlapping strides; box sizes of 0; five        section 3.1
                            dimensions; the 2^48 wrap; reserved bits; 200
                            random small boxes on a shared region, with
                            reordered fills and credits
``overlap``                 identical and shifted boxes walked back to back;     DR-04, DR-16;
                            a sector landed for one tile and requested again     Interface,
                            for another; fills of both requests of one entry     section 5.4
                            in one cycle, with the stronger priority kept; the
                            last fill of an entry placed 0 to 32 cycles after
                            a hitting tile's acceptance
``third_tile``              four tiles on one line in each of two banks with     DR-13, DR-15;
                            fills held: the third tile's sector is not           Interface,
                            requested while two tiles hold the entry; the        section 5.4
                            fills then land a few cycles apart in the banks
``merges``                  both lanes on one line in one cycle; two merges      DR-03, DR-04,
                            into issued entries of one bank in one cycle, with   DR-28; Interface,
                            the second requests at the stronger priority; a      section 5.4
                            merge at every offset from -24 to 12 cycles around
                            a credit return that lets the line be granted;
                            sectors added to a queued request leave in it
``chains``                  lines of ``u_bank0`` and ``u_bank2`` granted from    DR-02, DR-14
                            -10 to 10 cycles apart, which includes the same
                            lane 2 cycles apart; their fills from -6 to 6
                            cycles apart on one lane
``starve``                  48 lines of one slice in one bank, with many and     DR-06, DR-07,
                            with two credits; a slice without credit while       DR-12, DR-17,
                            tiles on other slices retire; five slices starved    DR-18; Interface,
                            under load, with at least 1,200 requests per 1000    section 5.4
                            cycles to the others; a credit return placed
                            around the first refusal of a slice in every bank
                            and on each credit lane (section 4.2); four
                            slices of one bank at the full bid rate, in every
                            bank (section 4.6); lines of many slices in every
                            bank at once, so that every bid slot is granted;
                            then a credit audit (section 4.1)
``full``                    32 tiles busy with fills held (``desc_ready`` low,   DR-19;
                            STATUS and DESC_COUNT read); lines of every bank     Interface,
                            until its entries are all in flight, and no          sections 5.1,
                            request more; a lookup in the cycle of the last      5.2 and 5.4
                            fill of every entry of every bank (section 4.3);
                            four rounds that fill every entry of every bank,
                            with second and third tiles (section 4.4); every
                            line looked up four times by one tile (section
                            4.5)
``resets``                  ring reset alone in traffic (traffic and registers   DR-08, DR-09,
                            kept, packets in reset ignored, the first packet     DR-26; Interface,
                            after it answered); a ring reset drops an open       section 5.3
                            request; ring resets of the minimum length at 12
                            points of an open read, each followed by a read
                            at the fourth edge; core reset alone in traffic
                            with credits held and returning (ring answers
                            with the in-reset bit, registers at their
                            defaults after it, exactly 8 credits a slice, a
                            descriptor taken at the fourth edge); register
                            reads across the start and end of a core reset; a
                            reset of the minimum length
``random +seed=N``          random boxes over a shared region and hot lines,     all of section 3
                            random credit count, round trip and delays with
                            reordering, fills on random lanes, held slices,
                            paused fills and ring traffic; with ``+resets=1``
                            also a core and a ring reset of random length in
                            traffic
==========================  ===================================================  ==================

The first transfer after each reset is tested on ``desc_`` and on
``ring_in``. The ``credit_`` and ``fill_`` ports cannot be tested so, because
the crossbar has nothing to return just after a reset.

4.1 Credit audit
----------------

The audit checks that the block's count for every slice has returned to the
loaded value after traffic. It holds every credit return and sends one
descriptor of one-sector lines, with one line more for each slice than the
loaded count. Each of the 64 slices must then take exactly the loaded count
of requests. The returns are released afterwards and the traffic drained.

4.2 Credit return meeting a refusal
-----------------------------------

The ``starve`` run places a credit return in the cycle in which a bid for
its slice is refused, in every bank and on each credit lane (Interface,
section 5.4). CREDIT_INIT is 1 and the returns of slice 33 are held, so the
slice has no credit when a tile of one line on it is accepted. The held
credit is then returned so that the block samples it a set number of edges
after the acceptance (the offset), and the line must be requested within
300 cycles. A return at offset 2 reaches the first bid for the line, and
the cycles from the acceptance to the request give the first grant's delay.
A return sampled at the edge of that request comes after the first bid was
refused, so the request must come later, or the sweep fails. Between the
two, the first offset that delays the request is found by bisection, and
every offset within 2 of it is then tried. The arbiter counts a return for
bids only from the cycle after it arrives and sends it to the banks with
that cycle's refusals (Specification, section 3.1), so the first delayed
offset is the one at which return and refusal meet. A slice that was not
kept ready there would never be requested, because no further return is on
its way. The run prints the first delayed offset of each bank for each
lane. Each bank and lane takes about nine lines.

4.3 Fill meeting a lookup in every entry
----------------------------------------

The ``full`` run places a lookup in the cycle of its entry's last fill for
every entry of every bank. It uses groups of six consecutive lines, which
fall in the six banks, and tiles of six one-sector rows that look up one
group. The offset at which a fill meets the lookup is first found at the
ports. A group is requested by one tile with its fills held, and a second
tile on the same group is accepted. The held fill of row ``k`` is then
released ``offset + k`` cycles after that acceptance, for offsets from 1
upwards. While the fill lands first, the sector is requested again for the
second tile (Interface, section 5.4), and once the lookup is first it is
not. The last offset at which the sector is requested again is the one at
which fill and lookup meet, and the sweep fails unless both outcomes are
seen for every row. Then ``ENTRIES`` groups are requested with their fills
held, laid out as the two blocks of section 4.4, which takes every entry of
every bank, and each group is looked up by a further tile with the fills
placed at those offsets. The entry rounds that follow find any entry that
this left in use.

4.4 Entry rounds
----------------

Each round of the ``full`` run sends ``ENTRIES`` distinct lines to each bank
with the fills paused, which must give exactly ``ENTRIES`` entries in flight
in every bank. CREDIT_INIT is 4 and the credit returns are held until every
line has been walked, so each slice must take exactly 4 requests in that time
and the other lines wait in the slice queues. The lines come in groups of six
adjacent lines from a multiple of 8 lines. Such lines differ only in the
address bits that the bank hash adds unshifted, so a group puts one line in
each bank whatever the bank hash. A round has two blocks of groups in two
columns and ``ENTRIES / 4`` rows (19 at 76 entries), and where ``ENTRIES`` is
not a multiple of 4 the first block takes one row more. The rows lie 266,240
lines (2^12 + 2^18) apart, which keeps the slice of each line of a group, and
the columns 768 lines apart, which changes it, so a round uses 12 slices. The
walk order changes from round to round: the lines of a group first (the two
lanes of a cycle carry two banks and two slices), the rows first (the lanes
carry one slice), the columns first, and the rows and then the columns. The
testbench first counts each round's lines in each bank with the bank hash.
The first tile of a line names sector 0 in the first round, sector 2 in the
second, sectors 1 to 3 in the third and the whole line in the fourth. In the
first two rounds a second tile then adds the next sector to every line at
another priority, walking the lines in the other order. Each line must have
exactly one first request with the first tile's sectors at its policy, and
one second request with the added sector alone and the higher of the two
policies, whose fill tag names the other request of the first request's
entry. In these two rounds the fills are held by line. In the second round
the second requests land first, each while its entry's first request is
still in flight. In the first round the first requests land first, and a
third tile then adds the sector after the second tile's to every line at a
third policy, while the second requests are still in flight. That lookup
reopens the entry's idle request, so each line must have exactly one third
request with that sector alone and the highest of the three policies, whose
fill tag is that of the first request. The fills are released one a cycle on
lane 0 in the first round, on lane 1 in the second and on random lanes in
the last two. Because each round must find every entry free again, an entry
that a fill on either lane failed to free is found by the round after it.

4.5 Four lookups of one tile
----------------------------

The last part of the ``full`` run walks the ``ENTRIES`` groups of section 4.3
with four tiles, one for each column of each block, in rows of 16 bytes. Each
tile names sector 0 of every line of its column, then, a whole column later
(114 lines at 76 entries), sector 3, and then sectors 0 and 3 once more. By
the second lookup the first request of a line has normally left, so that
lookup opens the entry's second request for the tile that already holds the
entry. The last two lookups find both sectors in flight and add no request,
but they merge into the tile's slot, which must keep sector 3 while the
third lookup names sector 0 alone. A line must end with one request holding
sectors 0 and 3 or two requests with sector 0 and then sector 3 alone, and
the run prints how many took two. The fills are held until every line is
requested, and the tile must not retire before both requests have landed.

4.6 Bid slots at full rate
--------------------------

The ``starve`` run holds the credit returns of four slices (21, 38, 44 and
59) at the reset count of 8 credits and sends, in one bank at a time, 16
one-line tiles to each slice. No other bank has traffic. The first 8 lines of
each slice are requested and the other 8 wait in the slice queue. The 32 held
credits are then returned, two a cycle, one of each slice in turn. The four
bid slots of the bank then hold the four slices, and a slot is bid again 5
cycles after its grant (Specification, section 3.4), so the 32 waiting lines
must leave within 50 cycles (``5 * CREDIT_INIT + 10``) from the first to the
last. With one slot fewer, the fourth slice waits until another slice's queue
is empty, which takes about 40 cycles more. The run prints the time of each
bank.

5. Throughput figures
=====================

The ``workload`` run has two phases, with every fill returned exactly 190
cycles after the edge that sampled its request and every credit 24 cycles
after it. A line of a distinct box gives exactly one request, so requests at
the ``req_`` pins count lines. The first phase walks boxes of 64 rows of 32
lines at CREDIT_INIT 31 and counts the requests in an 8,000-cycle window
after a 1,500-cycle warm-up. This window also gives the activity for power.
The second phase walks sequential lines (section 5.1). The run prints the
lines below, which the sign-off limits read.

========================  =====================================================
Line                      Value
========================  =====================================================
``lines_per_kcycle``      the lesser of the two phases' requests per 1000
                          cycles
``entries_per_bank``      ``ENTRIES`` of the package
``round_trip_cycles``     cycles from a request at ``req_`` to its fill at
                          ``fill_``, measured in the model
``window_start_ns``       start of the window, for the power activity
``window_end_ns``         end of the window
``cycles``                cycles of the run (every run)
========================  =====================================================

The run fails when ``lines_per_kcycle`` is more than 5 below
``1000 * min(2, 6 * ENTRIES / 190)``. It also prints the rate of each phase
and each bank's mean number of requests in flight, taken from the fill tags,
and for the second phase the most entries of each bank with a request in
flight.

5.1 Sequential lines
--------------------

The second phase walks every sector of 45,056 consecutive lines at
CREDIT_INIT 8, its reset value. It queues one descriptor with a base aligned
to 64 KiB, ``box0`` of 65,535 bytes, 40 rows at a stride of 65,536 bytes and
policy 3 (20,480 lines), then 24 descriptors of 16 rows of 8,192 bytes at a
pitch of 8,192 bytes (1,024 lines each), back to back. About 440 lines are in
flight at a time. The bank hash of the interface gives no bank more than 78
of any 440 consecutive lines. The original hash gave one bank up to 84, so at
76 entries that bank ran out of entries before the six together did, which
this phase shows (section 6). The rate is taken at the ``req_`` pins from the
edge of the phase's 1,500th request to the edge of its 600th request before
the last. The phase fails unless every line gives exactly one request.

6. Results
==========

All runs were made with the RTL at 76 entries a bank, built with Verilator
5.046 (``--timing``) and the kit's model of the clock-gate cell, by the
sign-off bench check of the bank partition (``--only bench,coverage``). Their
results are listed below. The wall times are for one core of the build
machine, with four runs at a time beside other jobs.

===============================  ========  ======  =========
Run                              Cycles    Result  Wall time
===============================  ========  ======  =========
``workload``                     35,920    pass    6.8 s
``registers``                    6,642     pass    1.1 s
``shapes``                       1,861     pass    0.3 s
``overlap``                      11,592    pass    2.1 s
``third_tile``                   3,609     pass    0.6 s
``merges``                       8,382     pass    1.5 s
``chains``                       4,844     pass    0.8 s
``starve``                       14,306    pass    2.3 s
``full``                         13,508    pass    2.3 s
``resets``                       10,995    pass    1.9 s
``random +seed=1``               7,500     pass    1.3 s
``random +seed=2 +resets=1``     6,516     pass    1.1 s
===============================  ========  ======  =========

The twelve runs take 125,675 cycles and 22.1 s together, and took 26.9 s in
the top's bench check that followed. The bid slots of section 4.6 add about
1,840 cycles to ``starve``, and the third tile and the four lookups of one
tile about 1,880 to ``full``. Over several runs of the bench checks of both
levels the runs took 22 to 32 s, and in the coverage checks, whose build is
slower, 27 to 40 s, as the load of the machine varied, against the 40 s that
the sign-off command asks of all runs together. The sequential phase adds
about 23,000 cycles and 5 s.

The workload's figures are listed below for the built design and for copies
in which only ``ENTRIES`` or the bank hash was changed, with the testbench's
hash set to match. The original hash is ``(a + (a >> 3) + (a >> 7) + (a >>
12)) mod 6``. The runs at 76 entries and at 80 entries are the sign-off bench
check's, and the others were made with the same Verilator build outside it.
The bound is 2000 in every case.

=========  =======  ==========  ================  ====================  ========
Bank hash  ENTRIES  Boxes       Sequential lines  ``lines_per_kcycle``  Workload
=========  =======  ==========  ================  ====================  ========
built      76       2000.0      2000.0            2000.0                pass
built      74       1977.6      1999.8            1977.6                fail
original   76       1999.9      1989.0            1989.0                fail
original   78       2000.0      1994.4            1994.4                fail
original   80       2000.0      1999.1            1999.1                pass
=========  =======  ==========  ================  ====================  ========

At 76 entries the round trip was 190 cycles, each bank held a mean of 63.3
or 63.4 requests in flight in both phases, and on the sequential lines at most
68 entries of a bank had a request in flight. With five slices starved, the
others took 1845 requests per 1000 cycles. The
sweep of section 4.2 found the first delayed credit return at offset 14 in
every bank and on both credit lanes, with the first request 27 cycles after
the acceptance when the return came early. The sweep of section 4.3 found
the fills meeting the lookups at offsets of 3 and 2 cycles for the even and
odd rows, and all 456 lines of the following pass were requested again. In
section 4.5 all 456 lines took two requests. In section 4.6 every bank sent
its 32 waiting requests in 38 cycles from the first to the last.

The main checks were each seen to fail. A behavioural stand-in for the
block, kept outside the repository, was given one fault at a time and was
caught as follows: a request without a credit (``starve``), a sector
requested twice (``shapes``), an early retire (``overlap``), a tile slot
reused in the cycle of its retire (``full``) and a priority not raised by a
merge (``merges``). The stand-in also showed that a ring request open when a
core reset starts must still be answered, which ``resets`` checks.

6.1 Mutants
-----------

The sign-off mutant check of the bank partition (``signoff/pfe_bank.toml``)
draws its mutants from the bank's RTL and puts each one into all six banks of
the top. Before the last changes to ``starve`` and ``full`` it caught 25 of
the 30 mutants drawn over all modules. The runs added for the survivors are
the bid slots at full rate (section 4.6), the third tile and the second
requests landing first in the entry rounds (section 4.4) and the four lookups
of one tile (section 4.5). With them the check (``--only mutants``) took 665 s
with three jobs and gave these figures for the bank mutants, caught 29 of 30
and 18 of 20, where 26 and 14 are needed. A bid slot that is never filled
(``u_bidder``) is caught by the bid rate of section 4.6, at 75 cycles
against 50. A lock that leaves the entry's queued request queued
(entry 65) lets the third tile's sector merge into the second request, which
is in flight, and the missing third request fails the round. A fill of one
request that also clears the entry's other request (entry 57), and a merge
into tile slot 0 that loses sector 3 (entry 37), each leave a tile that never
retires, in the entry rounds and in the four lookups of one tile. The wait
of section 4.5 for sectors 0 and 3 of every line was seen to fail on a copy
of the RTL in which a lock left every queued request queued, because the
second lookup then merged into the issued first request. The three survivors
are listed below with the reason that the ports do not show them.

=========================================  ==================================================
Mutant                                     Reason
=========================================  ==================================================
valid bits of the landed chain's output    the report fields are masked with their own valid
held high                                  bits, so the added reports name tile slot 0 with a
                                           count of 0, which the next bank and the top OR
                                           into the other reports and the tracker adds as
                                           nothing
allocation branch of the tile field not    the merge branch then writes the lane's tile into
taken (entry 47)                           the free slot 0, as the allocation does, because
                                           a missed line finds no tile slot in use
tile field also loaded in reset            the tile field has no reset value and is written
(entry 18)                                 at allocation before it is read
=========================================  ==================================================

The sign-off mutant check of the top (``signoff/pfe_top.toml``) was run with
these twelve runs on the RTL above, in 743 s with four jobs. It caught 26 of
the 30 mutants drawn over all modules, where 26 are needed, and 18 of the 20
drawn in control logic, where 14 are needed. Two of the caught mutants stop
the walker and were found by the hang of ``shapes``. A credit return on
lane 1 ignored by the bid slots of ``u_bank2`` is caught by the sweep of
section 4.2 at offset 14. A link of one slice-queue entry of ``u_bank3``
written without a lane 1 enqueue, and a lost compare of the two lanes'
slices, are caught by the entry rounds of ``full``.
The six survivors are listed below with the reason that the ports do not show
them.

=========================================  ==================================================
Mutant                                     Reason
=========================================  ==================================================
``u_lookup`` stall threshold one lower     the bank stops the walker one pair earlier, which
while the FIFO pops (bank 3)               changes only throughput where one bank backs up
first stage of the ring node's core        only a request sampled at the third ring edge after
reset synchronizer without ring reset      a ring reset is answered otherwise, and no such
                                           packet is sent (section 8)
request state bit of an opened request     the bit already holds the forced value whenever
kept (bank 1, entry 34)                    the request is opened
request 0 state bit set when a request     request 0 is then queued, locked or issued, and
is opened (bank 2, entry 71)               only a locked one changes, to issued, which the
                                           entry treats alike
tile mask also loaded in reset             the tile mask has no reset value and is written at
(bank 4, entry 30)                         allocation before it is read
every join also joins entry 49 (bank 0)    a locked request becomes issued early, which the
                                           entry treats alike
=========================================  ==================================================

7. Arming of the bank's checks
==============================

The bank's immediate checks (issue, queues, chains and bidder) must be armed
by the shortest legal core reset and by no power-up state. Because the
top-level testbench may not reach inside the block, a bench of its own,
``tb/pfe_reset_arm_tb.sv``, tests this in the simulator (``make check-arm``).
The top starts from random two-state values with both reset pins high and
the inputs idle for 40 cycles. ``rst_n`` is then held low for exactly 4
``clk`` cycles and ``ring_rst_n`` for 4 ``ring_clk`` cycles. A tile of 24
lines follows, with each credit and fill returned 30 cycles after its
request, and must give 24 requests and one retire. Finally the issue check of
``u_bank0`` (a request word formed only with a join) is forced false for one
cycle. A run passes when the simulator reports that check after the forcing
and no failure before it. The run is repeated for 16 seeds, each a different
power-up state, in about 10 s.

The bad case (``make check-arm-bad``) applies a patch from
``tests/cases/arm_bad`` to a copy of the RTL, which restores the earlier
arming after 8 consecutive cycles of reset in the four checked units. A reset
of 4 cycles never reaches it, so the forced violation goes unreported and the
bad case passes only when the bench fails in this way. Both targets run in
CI. The results are listed below.

==============================================  ===================================
Case                                            Result
==============================================  ===================================
``check-arm``, RTL as built                     16 of 16 seeds pass
``check-arm-bad``, arming after 8 cycles        forced violation unreported, fails
                                                as expected
copy armed by any reset, power-up pulses        seeds 6, 9 and 11 of 1 to 16 report
included (trial, not in CI)                     failures before the forcing
==============================================  ===================================

The trial shows the limit of the power-up part. A reset pulse that the
power-up state sends through the reset pipeline also resets the bank, so an
early arming is caught only where other logic, such as the arbiter, still
holds power-up values. 7 of the first 30 seeds did so.

8. Limits
=========

The testbench sees only the ports. A grant that is given twice is found only
through its request word or its credit, and the macro writes of a merge only
through the requests that follow it. The priority rule is checked exactly
where the directed runs order the merges, and elsewhere only as one of the
tiles' policies. The scan chains are not exercised, and unknown values are
not seen in a two-state simulation. The sign-off ``gatesim`` check runs
this testbench on the synthesized and final netlists from random two-state
starts, and four-state runs were not made.

The point at which a bank stops the walker is seen only as throughput, and
throughput is measured only in ``workload``, on boxes and on sequential
lines. Rows at other pitches, where the bank hash may crowd the lines into
fewer banks, are not measured. The ``full`` run fills the banks with groups
of six adjacent lines, one a bank, so there both lanes of a cycle reach one
slice queue of one bank only where the bank hash puts two rows in one bank.
No ring packet is sent at the third ring edge after a ring
reset, because the interface gives the fourth as the first edge that
accepts a transfer. The block answers a request sampled at the third edge
with the in-reset bit set while the core is running, as the interface
allows, and the testbench does not send one there. The fill that meets a lookup is placed by the offsets
found at the ports, so it relies on the block taking equal times for equal
traffic, and its count of lines requested again is printed rather than
checked. The meeting of a credit return and a refusal is not seen at the
ports either. It is placed by the first return that delays a request, with
a margin of 2 edges on each side, under the same assumption.

Some checks of the testbench were not seen to fail on a bad input. These
are the request count in the first half of the bid-slot burst of section
4.6 and the count of first fills in the first entry round of section 4.4.
The arming bench of section 7 forces only the issue check of ``u_bank0``,
and it finds an early arming only where other logic still holds power-up
values. The reset pipeline's length of five stages, which the bank's checks
count, is taken from the RTL and is not compared with the netlist. The
simulator warns that the arrays of the issue unit's delay line have two
writers, since their element 0 is assigned continuously and the others in
a clocked process. The testbench and the equivalence checks pass with the
arrays as written. The twelve runs take 22 to 32 s together in the bench
check and up to 40 s in the coverage build on a loaded machine, against
the 40 s that the sign-off command allows.
