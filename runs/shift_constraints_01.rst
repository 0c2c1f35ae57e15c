.. ==========================================================================
.. shift_constraints_01.rst   Shift constraints that keep the gated clocks
.. ==========================================================================

==============================================================
Shift constraints 01: every gated register keeps its clock
==============================================================

1. Cause
========

The shift constraints of both levels held ``scan_en`` at 1 by case
analysis. ``scan_en`` drives the SE pin of every clock gate
(``ICGx*_ASAP7_75t_*``). In the kit's Liberty the falling arc of GCLK is
conditional (``when : "(ENA) + (!ENA * SE)"``). With SE held at 1 the
condition holds, and OpenSTA then disables the default arc that carries
the rising edge, so every register behind a gate has no clock. ``signoff``
mends this arc in its own copy of the Liberty, so sign-off timed these
registers; the handed-over shift SDC read with the kit's views did not,
and no check reported it.

A one-gate case in OpenSTA 3.1.0 (``sta``), with the kit's
``asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib``: a ``DFFHQNx1_ASAP7_75t_R`` on
``clk`` drives the D pin of a second one, which is clocked by an
``ICGx1_ASAP7_75t_R`` on ``clk``; a 1 ns clock, input delays of 0 on
``d``, ``en`` and ``se``:

.. code-block:: text

   == SE free
   f2/D (DFFHQNx1_ASAP7_75t_R)           978.94   44.07  934.87 (MET)     setup
   f2/D (DFFHQNx1_ASAP7_75t_R)             7.22   41.95   34.73 (MET)     hold
   == SE held at 1 by case analysis
   No paths found.
   No paths found.

2. Change
=========

Commits ``bc0378d`` and ``5f2045a``:

- The shift SDC of each level no longer holds ``scan_en``. It is a timed
  input against both clocks, with the scan ports' budget as its maximum
  input delay (lane 5.2 ns, top 5.0 ns) and 0 as its minimum;
  ``test_mode`` stays at 1. The capture cycle is then timed at the shift
  clock as well.
- The crossings' bound between ``clk`` and ``ring_clk`` is one ``clk``
  period: 1.111 ns in ``func`` as before, 10 ns in ``shift``. With the
  earlier fixed 1.111 ns, a positive budget on ``scan_en`` would put its
  paths into the other clock's registers under that bound: with a budget
  of 0 those paths kept +163 ps at SS on the lane's clock-tree database
  of the rebuild (``4_cts.odb``, placement parasitics).
- The top's flow SDC keeps the hold of ``scan_en`` (only its setup is
  false there), so the top's flow repairs it; shift-mode sign-off checks
  it.
- Both sign-off configurations list ``scan_en`` in ``shift`` under
  ``[[timing.port]]``. The CI dry run at ``ddb0f16``, before the budget,
  stopped at ``early-lane``:

  .. code-block:: text

     input_delay/shift: scan_en: no [[timing.port]] gives input_ns

  and a budget of 0 failed as "max above 0".
- The hand-off read-back check (``flow/scripts/handoff_check.tcl``, sdc
  step) fails when a standard-cell flop has no data pin with a setup
  check. Its self-test adds a copy of the lane folder whose shift SDC
  holds ``scan_en`` at 1, which must fail at ``shift_slow`` and
  ``shift_fast``.
- ``checks/flat/flat_timing.tcl`` no longer undoes the case analysis.

3. Measurement on the rebuilt lane
==================================

On the rebuilt lane's final database (``eco3`` of lane rebuild 04), the
hand-off steps of the lane were run by hand: ``handoff_layout.tcl`` for the
netlist and SPEF, ``handoff_sdc.tcl`` for each SDC, and the timing step of
``handoff_check.tcl`` at SS and FF with the kit's Liberty. The SDC of
``cfc9cfd``, which held ``scan_en`` at 1, was read the same way.

.. code-block:: text

   shift SDC of cfc9cfd, SS and FF:
   FAIL sdc: 8068 of 8100 flops have no setup check (first
        {g_context[0].u_context/u_block_buffer/block_q[0]$_DFF_P_} ...)
   present shift SDC:
   ok   sdc  dedup_lane_shift.sdc, worst setup 3657.5 ps, worst hold 25.0 ps, 8100 flops clocked   (SS)
   ok   sdc  dedup_lane_shift.sdc, worst setup 3955.2 ps, worst hold 10.4 ps, 8100 flops clocked   (FF)
   present func SDC:
   ok   sdc  dedup_lane_func.sdc, worst setup 62.3 ps, worst hold 16.4 ps, 8100 flops clocked     (SS)
   ok   sdc  dedup_lane_func.sdc, worst setup 206.3 ps, worst hold 10.4 ps, 8100 flops clocked    (FF)

.. table:: Lane shift slacks, hand-off views against sign-off (lane sign-off runs 06 and 07)

   ======== =========== =========== ==========================================
   Corner   Hand-off    Sign-off    Worst path in sign-off
   ======== =========== =========== ==========================================
   SS setup +3657.5 ps  +3657.8 ps  ``scan_en`` to a clock gate's SE pin
   SS hold  +25.0 ps    +25.0 ps    scan hop ``hash_q[143]`` to ``work_q[143]``
   FF setup +3955.2 ps  +3953.2 ps  ``scan_en`` to a scan flop's SE pin
   FF hold  +10.4 ps    +11.7 ps    ``scan_in[0]`` to ``schedule_q[313]/SI``
   ======== =========== =========== ==========================================

Shift hold now equals func hold at FF in both readings, as every register
is timed in both modes. The worst hold path at FF starts at ``scan_in[0]``,
whose input delay counts from a reference register's clock arrival: the
hand-off SDC names one register for all corners, and sign-off chooses it
again at each corner (integration notes, section 11.2), which gives the
1.3 ps between them. With the earlier SDC the hand-off read +43.5 ps of
shift hold at SS and +15.3 ps at FF on the first build's lane, only on the
ungated flops.

Shift setup is set by ``scan_en``: 10 ns less its 5.2 ns budget, the
300 ps uncertainty and the path to the farthest SE pin.

4. Top
======

The top's shift SDC is changed in the same way. Its hand-off, sign-off and
flat timing on the changed SDC need the rebuilt top's final database,
which was not made in this run; the integration notes keep the first
build's top figures until then.
