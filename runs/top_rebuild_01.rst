.. ==========================================================================
.. top_rebuild_01.rst   Top rebuilt from a clean clone with the present flow
.. ==========================================================================

==============================================
Top rebuild 01: the top from a clean clone
==============================================

1. Run
======

A clean clone of commit ``a539c2b`` in a folder of its own under
``/var/cache``, with an empty build folder and HOME, ran the top's steps
of ``make signoff`` one after another, at the flow's pinned thread counts
(4, and 8 in detailed routing): ``tech``, ``top-synth``,
``top-floorplan``, ``top-place``, ``top-detail``, ``top-cts``, then the
flow's global route (``do-5_1_grt``) and, once the lane's rebuild had
finished its detailed routes, the rest of ``top-route``
(``do-5_2_route``, ``do-5_3_fillcell``, ``do-5_route``) at 8 threads. The lane views were not rebuilt:
the views in ``build/views/dedup_lane``, on which the first top was built
and from which the lane was signed off, were copied in, so that the run
measures the top's own flow. It is the first top build with the fitted
layer RC table and the stage margins of stage margins 01. The lane's
rebuild (lane rebuild 02), the top's sign-off and checks ran beside it.

2. Results
==========

.. table:: Stage times of the top rebuild

   ================ ============ ===========================================
   Step             Minutes      Result
   ================ ============ ===========================================
   synthesis        2
   floorplan        14
   placement        10
   detailed place   4
   clock tree       101          repair_timing -setup_margin 125
                                 -hold_margin 15 -repair_tns 100 took
                                 97 min and laid in 4,486 hold buffers;
                                 setup not met against the margin
                                 (RSZ-0062)
   global route     11, stopped  EST-0104 in the project's hook, below
   global route     58           with the hook mended: no overflow,
                                 setup -38.0 ps and hold -110.5 ps (the
                                 flow's own metrics)
   detailed route   79           12,408 markers after the first iteration,
                                 none after the seventh; peak 23.7 GB
   ================ ============ ===========================================

The first build's clock tree took 13 minutes, before the stage margins
were adopted. The clock-tree margin of 125 ps is more than the top's
placement leaves, so repair_timing worked through the whole setup
repair with ``-repair_tns 100`` and did not meet it.

**Global-route stop.** The global-route hook
(``flow/scripts/global_route_post_top.tcl``) balances the lanes' clock
against the top's registers on global-route parasitics by taking stages
off, or adding them to, the lane delay chain. On the first build it took
none off. On the rebuild it took one off (lane gap 46.9 to 23.7 ps) by
destroying the buffer and its net in odb, and the hook's next
``estimate_parasitics -global_routing``, after ``read_sdc``, stopped the
step with ``EST-0104 inconsistent parasitics state``. Markers around each
estimate in a copy of the hook placed the stop there. With the stage
taken out by ``remove_buffers`` (commit ``a7f8a5d``) the step ran
through: ``RSZ-0026 Removed 1 buffers``, lane gap 46.9 to 21.2 ps,
useful-skew stages ahead of 2 clock gates, repair of 541 hold endpoints,
no overflow on any layer (16.7% of the resources used).

3. Findings
===========

- The top's flow rebuilds to a routed database with no overflow and no
  router marker, and its setup at global route (-38.0 ps) is close to the
  first build's after route (-35.3 ps, top route 03). The routed base's
  final report, sign-off and the ECO chain were not run on it.
- The hook's odb edit of the lane delay chain could not run on a rebuild;
  it is mended, and the first build, which took no stage off, is
  unaffected.
- The clock-tree stage margin makes the top's clock-tree step about eight
  times longer than on the first build (101 against 13 minutes), which
  adds to the time of ``make signoff``.
