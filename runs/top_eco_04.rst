.. ==========================================================================
.. top_eco_04.rst   Third top ECO round, at the pin on extracted parasitics
.. ==========================================================================

=====================================================================
Top ECO 04: hold at the pin, setup-path buffers onto their corridor
=====================================================================

A trial round on the second. Its sign-off figures were worse than the
second round's in hold, slew and port skew, so the final database stayed
the second round (``eco2``). The trial was built by ``make top-eco-trial``
at commit ``3ac1695``; the third round of top ECO 05 replaced its script
and the reroute script, and its estimate was found to leave moved nets'
delays stale (top ECO 05, section 1).

1. Cause
========

Top sign-off run 05 on the second ECO round (``eco2``) read SIGNOFF OPEN.
Read on the extraction of ``eco2`` with the flow SDC (``eco_top_procs.tcl``
figures, which gave -68.6 ps setup and 60.0 ps port skew as sign-off did),
its misses had these causes:

- Setup, -68.6 ps on 59 endpoints. 58 of them end in ``l0_operation`` and
  start at ``result_operation[316]``, all through one HB4xp67
  (``u_lookup/u_pipeline/hold34698``, 128 ps) that the second round's hold
  repair had put at the driver, where it delays every branch of the net.
  With the 19 hold cells whose outputs read under 10 ps of setup taken out,
  setup was still -58.7 ps, from ``result_commit`` (clock 792 ps at SS)
  to ``l0_operation`` (clock 650 ps): the L0 select nets' buffers stood
  20 to 25 um off the way from their drivers to their loads
  (``u_lookup/place7594`` drove 50 AO222 select pins from 25 um east of
  them), and BUFx6f drove 44 to 75 loads.
- Hold, -3.1 ps at FF (sign-off -2.4 ps) on ``im_fill_data[60]`` and
  ``[51]``; with the hold cells out, 143 endpoints read under 12 ps. Most of
  them run from ``result_operation`` into the miss table, with 870 to
  940 ps of setup slack, and shared their hold cells with the L0 select
  paths.
- Port skew, 60.0 ps: ``u_verdict_queue/claims[0]`` and ``[1]`` stood
  behind two clock split stages in a row from the first round.
- Slew, 334.9 ps: ``scan_hold_83211562/A`` lay 158 um from its driver.

2. Changes
==========

``make top-eco-trial`` runs a third round (variant ``eco3``,
``flow/scripts/eco_top_round3.tcl`` with ``eco_top_round3_procs.tcl``) on
the extraction of the second, then routes the nets under the router's
remaining markers again (variant ``eco3r``, ``eco_top_reroute.tcl``). Its steps are listed below in their order.

.. table:: Steps of the third round

   ================================ ==================================================================
   Step                             Edit
   ================================ ==================================================================
   Hold cells                       every hold cell whose output reads less than the setup margin
                                    (15 ps) on the extraction is taken out (33)
   Setup-path buffers               a buffer on a path under the margin that lies over 5 um off the
                                    corridor from its driver to its loads moves onto it (2), and one
                                    that drives 20 pins or more is sized up to BUFx12f (7), in three
                                    passes
   Port skew                        the split stage ahead of a late port register goes where the stage
                                    ahead of it is a clock buffer too (5)
   Long nets                        a repeater halfway along a net whose load sees over 300 ps at SS
                                    and lies over 40 um from its driver (2)
   Hold at the pin                  each endpoint under 12 ps gets a delay cell of its own ahead of its
                                    data pin where that pin has the smallest cell's cost (35 ps) over
                                    the setup margin, and otherwise ahead of the pin of its worst hold
                                    path with the most setup slack; the cell grows from HB1xp67 to
                                    HB4xp67 until hold is met at every corner or setup through the pin
                                    would fall under the margin (178 cells in two passes)
   Route                            every net that changed is made again inside the incremental
                                    global route, and one detailed route serves
   ================================ ==================================================================

Path objects of OpenSTA do not outlive an edit, and timing queries after
``remove_buffers`` on a cell that ``insert_buffer`` had made crashed it
twice in this round's trials. The scripts read every path's pins before
they edit, and a delay cell that breaks setup becomes the fastest buffer
(BUFx2) in place of being removed.

3. Results
==========

The round's own figures (flow SDC, SS setup in the functional case):

.. code-block:: text

   Before                 setup func   -68.6  hold SS/TT/FF 17.8/14.4/-3.1    port skew SS  60.0
   After hold buffers out setup func   -58.6  hold SS/TT/FF -72.3/-59.1/-52.1
   After setup buffers    setup func    11.4
   After port skew        setup func    11.4                                  port skew SS  54.5
   After hold repair      setup func    11.4  hold SS/TT/FF 17.8/16.2/11.9    port skew SS  54.5

The edits took about 20 minutes (hold at the pin about 9 of them), and 187 cells were
placed. The detailed route came down from 679 markers after its first pass
to 30 after its third, and then stopped at a pin without access point
(DRT-1231, ``g_entry[2].follower_operation[137]/SE``). Its net is the scan
enable, and with its wires destroyed the route started again with 11,686
markers after its first pass.
The route ended after 64 passes with 30 markers left (15 cut spacing on
V5 and V6, 9 end-of-line keep-outs, 3 shorts, 2 metal spacing, one
end-of-line spacing), on 12 nets: among them the net of the moved and
resized ``u_lookup/place7616``, a round-3 repeater's net and a clock split.
The round took 122 minutes from ``make``, about 95 of them in the two detailed
routes.

The reroute (``eco3r``, ``eco_top_reroute.tcl``) cleared the wires of the
12 signal nets named in the markers, of 16 named, and routed them again
with the rest in place. Its first pass left 71 markers and its second came
back to 30 after 18 minutes, as the round's own route had stalled at 30,
and it was stopped there. It wrote no database.

4. Sign-off
===========

Sign-off's timing, clock, electrical and routing checks on ``eco3``
(``signoff run signoff/dedup_top.toml --only slack,clocks,electrical,routing``
into its own folder, -j 6) compare with the second round's sign-off
run 05 as follows.

.. table:: Second round and third round at sign-off

   ================================ ========================== ==========================================
   Figure                           Round 2 (``eco2``), run 05 Round 3 (``eco3``)
   ================================ ========================== ==========================================
   Setup, func, SS                  -68.6 ps, 59 ends          -22.8 ps, 16 ends, TNS -0.20 ns
   Hold, FF                         -2.4 ps, 2 ends            -36.1 ps, 8 ends (``scan_in[19]`` into
                                                               ``u_ring_reset_sync/meta``, func and shift)
   Slew pins over 320 ps, SS        1 (334.9 ps)               41 (377.8 ps, at and behind
                                                               ``u_lookup/place7615``)
   Port skew, SS                    60.0 ps, 2 over            60.9 ps, 100 over (``u_fill_buffer``
                                                               ``pin_fields``)
   Routing                          pass                       pass
   ================================ ========================== ==========================================

Setup improved by 45.8 ps. The new worst path runs from
``u_miss_table/state[2]`` through the third L0 select net, whose buffers
the round had sized up, and reads at least 34 ps worse than the round's
estimate, whose worst path was +11.4 ps.
The 41 slew pins are the input of ``u_lookup/place7615`` and 40 loads of
its output net. The round moved that buffer 20.6 um and sized it up, and
the net ahead of it, ``place7616``'s, is named in eight of the router's
markers. The hold miss runs from a scan input through a
BUFx2 and an HB4xp67 that the round kept, and did not show in the round's
own figures. Port skew moved with the mean: sign-off read the port
registers' mean at 736.6 ps against 705.4 ps in the round's figures before
the edits, and the fill buffer's ``pin_fields`` group, 50 to 54 ps after
the mean there, came out up to 60.9 ps after it.

The round's own STA on ``eco3``'s final database and extraction read the
same (setup -23.9 ps, hold -37.0 ps at FF, port skew 60.8 ps, mean
737.0 ps), so the gap lies between the estimate before the route and the
routed result. The whole clock tree came out about 31 ps later: the trunk's
stages read 1 to 9 ps slower each, and ``wire10720`` drives 11.2 fF against
7.3 fF on ``eco2``. The rounds route untouched trunks under the LEF's
spacing and give them their rule back after, and the retry after DRT-1231
began with 11,686 markers, so the trunks were most likely ripped up and
routed again without their double spacing. This was not checked on the
wires.

5. Not done or not checked
==========================

The round's estimate of the nets it changed was short by at least 34 ps of
setup at sign-off, as the second round's was by about 80 ps, and its hold
figure missed a scan input path by 48 ps. The later clock tree was traced
to the trunk's loads, not to its wires. The ``eco3`` database did not get a
full sign-off run, DRC and LVS among them, and the hand-off, flat timing,
scan and target checks were not run on it. Why the same 30 markers came
back on rerouted nets, whose neighbours kept their wires, was not traced.
