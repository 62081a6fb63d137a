.. ---------------------------------------------------------------------------
.. first_synthesis.rst  First synthesis and trial placement
.. ---------------------------------------------------------------------------

=====================================
First synthesis and trial placement
=====================================

1. Runs
=======

Runs R01 and R02 took the first complete RTL, at 80 entries a bank, through
synthesis at the SS corner and through placement on the plan's outline
rescaled to the synthesized sizes. They set the floorplan.

2. Findings
===========

The first synthesis gave the figures below against the plan's estimates.

=========  ===============  ===============  ================================
Level      Cells            Cell area        Plan
=========  ===============  ===============  ================================
pfe_bank   68,432           9,343 um2        45,000 to 48,000 cells, 5,500 um2
pfe_top    31,631           4,288 um2        36,000 cells, 5,400 um2
=========  ===============  ===============  ================================

The bank came out 1.7 times the plan's area, so the plan's 112 by 86 um
partition would have started at 111%. The top came out smaller than
planned. The bank was resized to 151.6 by 120.7 um for 62%, and the die to
974.6 by 139.1 um. Run R02 placed both levels on that outline.

The excerpt below is from the placement logs of R02.

.. code-block:: none

   pfe_bank  starting utilization 62.4% (10,181 of 16,309 um2 of rows)
             worst slack -528 ps, tns -2,307 ns
   pfe_top   starting utilization 35.9% (4,653 of 12,948 um2 of band rows)
             worst slack -583 ps, tns -397 ns

The bank's worst path was a 25-level path in the array's stage 3, and the
top's was the arbiter's credit loop. That placement ran no timing repair,
so its slacks measure the logic depth more than the layout.

3. Decisions
============

* ``ENTRIES`` was set from the entries study, which chose 76.
* The band was set to 15% of the die height, so that the reduced revision
  keeps enough horizontal tracks for the long band wires (Specification,
  section 7.3). With the larger bank this holds the top at about 25%
  against the specification's 46%, which is listed as open.
* The placement stage gained timing-driven global placement and setup
  repair at SS with LVT allowed (run records from R03 on).

4. Not checked
==============

No clock tree, routing or sign-off run was made on these netlists.
