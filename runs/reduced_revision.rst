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

4. Open
=======

The reduced revision is not signed off, and no whole sign-off run of it was
made. Its band at the present outline needs the base's band to be sized so
that what remains after the strip still routes at the centre, which the
locked area does not allow with this bank.
