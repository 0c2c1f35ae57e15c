.. ==========================================================================
.. boundary_views_01.rst   Lane views at the transitions of the final top
.. ==========================================================================

==========================================================
Boundary views 01: the lane timed at the top's transitions
==========================================================

1. Cause
========

The lane's Liberty views are written by OpenSTA's ``write_timing_model``
(``flow/scripts/lane_views.tcl``), whose setup and hold arcs are scalars,
each taken at the transition that the view's SDC sets at the input. The
views on which the top was built set none, so every arc was taken at an
ideal transition. The final top (``eco7r``) delivers up to 293.6 ps at a
lane input at SS, and the cells behind the pin are slower than the view
said: top sign-off run 08 read ``scan_in[5]`` into ``u_lane1`` at
+85.3 ps of setup where flat timing read +0.2 ps (``runs/top_eco_07.rst``,
section 7).

An analysis session showed that ``write_timing_model`` takes the setup
arcs at ``set_input_transition -max`` and the hold arcs at ``-min``: with
200 ps as the maximum on ``scan_in[1]`` its setup arcs at SS went from
-134.5 and -110.2 ps (rise, fall) to -64.6 and -43.5 ps and its hold arcs
stayed at 169.9 and 152.9 ps; with 100 ps as the minimum on
``scan_in[2]`` its hold arcs went from 238.4 and 224.1 ps to 201.6 and
192.0 ps.

2. Fix
======

``make lane-boundary-views`` (``flow/dedup_top/top.mk``) measures, at each
corner in a session of its own (``flow/scripts/lane_transitions.tcl``),
the largest transition at every lane input over the four lane instances,
both edges and both mode SDCs, on the top's final database and its flow
SPEF, and writes it times 1.05 as ``set_input_transition -max``. The
lane's Liberty is then written again with that fragment
(``lane_views.tcl``, ``VIEW_TRANSITIONS``) into
``build/views/dedup_lane_boundary``. Hold arcs stay at an ideal
transition, which gives the larger hold requirement. Top sign-off
(``signoff/dedup_top.toml``), the hand-off and the target scripts read
these views; the top's build still reads the ideal views, since the
transitions exist only once the top is routed.

The margin of 5%: the flow's SPEF and sign-off's gave the same transition
within 0.1% at every one of the 145 lane inputs at SS (the largest
difference 0.2 ps, on ``scan_in[1]`` of ``u_lane2``, 212.5 against
212.3 ps).

``make boundary-check`` (``checks/boundary``) measures the transitions
again on sign-off's SPEF of each corner, with no margin, and fails if an
input sees more than its view was written at, if a port is on one side
only, or if a line does not parse. ``make boundary-selftest`` runs the
comparison on the boundary views' own files and on three broken copies,
each of which fails for its own reason:

.. code-block:: text

     baseline   expected pass  seen pass  ok
     halved     expected fail  seen fail  ok
     garbled    expected fail  seen fail  ok
     missing    expected fail  seen fail  ok
   PASS boundary-selftest

3. Results
==========

.. table:: Boundary transitions on ``eco7r``

   ========= ============ ======================================= =====================================
   Corner    Lane inputs  Largest transition                      Largest change of a setup arc
   ========= ============ ======================================= =====================================
   SS        145          293.6 ps, ``rst_n`` of ``u_lane1``      +91.8 ps (``ring_in_frame``),
                                                                  +74.8 ps (``scan_in[2]``)
   TT        145          276.0 ps                                +69.8 ps (``scan_in[1]``)
   FF        145          266.8 ps                                +56.9 ps (``scan_in[1]``)
   ========= ============ ======================================= =====================================

No hold arc changed. Of the 148 setup arcs, the largest changes are on the
scan, reset and ring inputs, which the top routes across the die.

**Top sign-off run 09** (``signoff run signoff/dedup_top.toml -j 4
--record``, 85 min, 5,106 s of it in DRC): SIGNOFF PASS, 29 checks, 5 not
applicable. Every figure equals run 08's but setup at SS in func:

.. table:: Top sign-off on the two sets of lane views

   ==================== ============================ ============================
   Figure               Run 08, ideal views          Run 09, boundary views
   ==================== ============================ ============================
   Setup SS func        +18.0 ps                     +11.4 ps
   Worst setup path     ``im_fill_data[1]`` into     ``scan_in[5]`` into
                        the fill buffer              ``u_lane1``
   Setup TT, FF func    +127.3, +177.4 ps            +127.3, +177.4 ps
   Hold FF, TT, SS      +7.1, +17.7, +20.7 ps        +7.1, +17.7, +20.7 ps
   Port skew SS         48.5 ps                      48.5 ps
   ==================== ============================ ============================

On ``scan_in[5]`` into ``u_lane1`` top sign-off now reads +11.4 ps and
flat timing +0.2 ps. The view of ``scan_in[1]`` was written at 224 ps, the
transition of ``u_lane2``'s pin with the margin, while ``u_lane1``'s pin
sees 200.2 ps, so the view is pessimistic for this instance by its
transition; the remaining 11.2 ps were not traced.

4. Open
=======

- The arcs stay scalars: the views hold at this top's transitions only,
  and a new top, or a chip that drives the top's inputs more slowly than
  the top's SDC, needs them written again.
- Flat timing stays the check of the lane paths.
