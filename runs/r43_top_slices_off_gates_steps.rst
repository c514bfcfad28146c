Top: record r37's two changes on the flow with the gate steps (run H1)
======================================================================

Record r37 judged two changes at the global route (run V4) before the flow
moved the leaf balance's steps ahead of the clock gates (commit f4d4f48):
the pixel slices beside the slots keep their payload enable as a
multiplexer ahead of each register instead of a clock gate, and the tree
builder groups clock gates in pairs within 20 um. They were not adopted,
since the setup repair ended 31 ps worse on the landing entries. Run G's
sign-off (record r42) still has slot 0's pixel-slice gates as its worst
class (-111.9 ps), so this run puts the two changes on top of run G's flow
and judges them at the end of the global-route stage. Same RTL (846536a),
floorplan and slot as run G. Figures are the flow's own at SS.

The changes are those of commit 7ca6d33 (record r37), applied again on a
branch of its own; they are not in the main line.

A fault of the flow on this netlist
-----------------------------------

The first attempt stopped in the global-route stage, right after the
gate-step move on the routed database::

    [ERROR GRT-0267] Net clknet_0__057071_ has disconnected segments.

``remove_buffers`` merges the two nets of each step it takes out, and in an
incremental global-route session it also merges their routes; on this
netlist one merged clock net came out in pieces. (Run G's netlist does
not meet it.) The move was changed, on the branch only, to take each step
out by hand on the routed database: the loads of the step's output net go
to its input net, and the step and its output net are destroyed, so that
the router routes the input net again whole. The second attempt stopped at
the next ``insert_buffer`` with ``[ERROR EST-0104] inconsistent
parasitics state``: the parasitic estimate still held the destroyed nets.
A probe on the tree stage's database (two steps on every branch of 40
gates, then the move) gave the same error in 48 s and passed once the
estimate is taken again after the steps are out (40 gates, 80 steps lifted
in 14 s). The third attempt, with that, ran through.

Run H1
------

``make flow-grt-gce_top FLOW_THREADS=6`` from synthesis, in a build folder
of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G (records r39, r40)
     - Run H1
   * - Synthesis: cells, flops, clock gates
     - 60,578, 14,735, 131
     - 62,770, 14,735, 115
   * - Tree: setup / TNS / hold (ps), cells
     - -70.0 / -2,778 / -245.0, 75,877 (79 gates, 688 steps moved to 121)
     - -35.1 / -612.5 / -112.4, 77,673 (56 gates, 274 steps moved to 68)
   * - First global route: setup / TNS / hold (ps), markers
     - -290.8 / -104,442 / -227.9, 130
     - -230.8 / -173,699 / -225.4, 96
   * - Routed balance
     - 611 steps; 95 gates, 538 steps moved to 137
     - 559 steps; 85 gates, 502 steps moved to 122
   * - After the setup repair: setup / TNS (ps)
     - -119.9 / -20,586, worst a slice gate of slot 0
     - -86.9 / -22,638, worst ``g_request[1].u_request.state[1]``
   * - Hold repair
     - 5,315 endpoints, 1,663 hold buffers
     - 5,325 endpoints, 23 hold buffers and 52 cells resized, then
       "unable to repair all hold checks within margin"
   * - End of the stage: setup / TNS / hold (ps)
     - -126.9 / -23,694 / -20.5
     - -94.6 / -24,017 / -86.3
   * - Markers after the incremental route; cells; utilization
     - 0; 83,397; 76.99%
     - 0; 84,675; 77.02%

No pixel-slice gate enable is left. At the end of the stage the worst
setup endpoints are the merge's middle slices from its pick
(``u_gather.g_output[0].u_mid_slice.skid_data``, -94.6 ps), the request
states and the scoreboard's credits from a request's user field (-93.2 ps),
a configuration product (-81.1 ps) and ``u_map.tile_x`` (-81.0 ps). The
hold repair stopped after 23 buffers with the worst hold on scan inputs
(``u_map.canvas_left_w[12]/SI``, -87.0 ps; TNS -581.8 ps after the repair
against -87,746 ps before it).

Judgement
---------

Setup at the end of the stage is 32 ps better than run G's, and the slice
gates' class, which the ECO could not mend in run G, is gone. The hold
repair does not finish: with run G it left -20.5 ps, here -86.3 ps on scan
hops, which the top's ECO (threshold voltage only, no new routing) cannot
mend. The change is not adopted until the hold repair's stop is traced;
the next step is to read which paths blocked it (setup margin on the scan
hops' shared logic, or the buffer limit) and to take run H1 through the
detailed route only then.

What was not run
----------------

Run H1 was not routed in detail, and no sign-off ran on it. The hold
repair's stop was not traced. The changed gate-step move is on the
experiment's branch only; the main line's flow is run G's.
