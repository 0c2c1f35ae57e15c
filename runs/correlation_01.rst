.. ==========================================================================
.. correlation_01.rst   RC correlation and stage margins on the final databases
.. ==========================================================================

===========================================================
Correlation 01: RC and stage margins on the final databases
===========================================================

1. Runs
=======

``make targets-lane`` on lane ECO round 3 (``eco3``) and ``make
targets-top`` on the top's final database (``eco7r``), with the fitted
layer RC table of layer RC fit 03 and the margins of stage margins 01.
Each check reads its own databases, named in its report under
``build/targets/<level>/base/``.

2. RC correlation
=================

The check compares each routed net over 20 um between its global-route
estimate (``5_1_grt.odb`` with the project's layer RC table) and its
extraction (``6_final.spef``), on the base run of each level. An ECO
database cannot be compared: its rounds made many nets again after the
global route (the top's seventh round alone made 351 nets again, and its
marker route 154), so the global route of the base run no longer
describes them, and an ECO runs no global route of the whole level.

.. table:: RC correlation on the base runs

   ======= ================ ========== ============ ============ ==========
   Level   Nets over 20 um  Within 10% Mean error   Median error Share
   ======= ================ ========== ============ ============ ==========
   lane    4,023            2,190      10.74%       3.53%        54.44%
   top     9,296            3,892      3.65%        -1.16%       41.87%
   ======= ================ ========== ============ ============ ==========

Both fail the 90% target. Cause and attempts: layer RC fit 03.

3. Stage margins
================

The loss of a stage at an endpoint is its slack at that stage less the
slack of the final database with its SPEF, at the 1,000 worst final
setup endpoints. The stage databases are those of the base runs; the
final databases are the last ECO round of each level. Detailed routing is
not compared, since its extraction is the reference.

.. table:: Stage losses against the final databases (ps)

   ========== ======= ============== ============== ============== ==============
   Stage      Margin  Lane share     Lane 95th      Top share      Top 95th
   ========== ======= ============== ============== ============== ==============
   synth      665     95.5%          660.9          99.9%          422.7
   floorplan  655     95.1%          650.2          99.9%          416.5
   place      300     95.0%          299.5          92.9%          308.5
   cts        125     90.7%          138.4          99.0%          101.4
   grt        80      95.7%          75.6           91.6%          145.7
   ========== ======= ============== ============== ============== ==============

The lane's clock-tree stage and the top's placement and global-route
stages miss the 95% rule. The top's final database is six ECO rounds
after its route: setup went from -35.3 ps after the route to +18.0 ps
at sign-off, mostly by SLVT swaps and sized cells on the issue path,
which the placement and global-route estimates of the base run do not
have. The margins were derived once (stage margins 01), against the
fourth ECO round of the top, and no build has used them yet.

4. Findings
===========

- The losses against an ECO database measure the ECO as much as the
  stage: the top's global-route stage loses 145.7 ps at its 95th
  percentile against ``eco7r``, and 125.9 ps against the fourth round.
- A margin is checked only by a build that uses it. The first such build,
  the lane's from a clean clone, lost more than its margins at placement
  and at the clock tree (lane rebuild 01).
