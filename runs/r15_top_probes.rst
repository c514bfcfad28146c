The top's setup misses: probes on record r13, and its detailed route
====================================================================

Database: the globally routed top of record r13 (RTL of commit 303edc9 on
the views of slot r12, flow of commit 7a22a69, route stage of commit
2fe28ed). The probes ran from copies of its databases in a scratch folder,
one or two threads each; the probe scripts are not committed, and what each
did is stated with its figures.


Where the setup slack goes
--------------------------

Global-route parasitics, slow corner, func mode (``report_checks`` and a loop
over ``find_timing_paths`` in OpenROAD).

The worst path (``u_scoreboard.column_count[721]``, -141.8 ps) carries three
hold buffers (HB4xp67) that add 525 ps to it; one of them, on a net of
fanout 7 with a 192 ps slew, takes 255 ps alone. Summing the hold buffers'
delay along the worst path to each of the 825 endpoints that miss setup,
620 would pass without that delay, and 6 would still miss by more than
50 ps. The buffers sit on nets that these paths share with paths that needed
hold delay: at FF, ``g_request[0].u_request.req_user[13]`` drives the next
register's scan input through two HB4xp67 and, through the same two, the
slots' ``blk_tuser[13]`` inputs (-109.5 ps at SS).

The column counters hang on a late leaf. ``clkbuf_leaf_28_core_clk_regs``
drives 24 of them within 16 x 4 um, and its stage reads 165.7 ps at SS
(189.5 ps at FF) on the global route's estimate: its driver
``clkbuf_3_5_0_core_clk_regs`` stands about 90 um from its 18 leaf buffers,
and that net's wire reads 30.4 fF on the placement estimate (the tree's) and
39.0 fF on the global route (50 of its 135 guides on M4). Paths launched from
earlier leaves into these counters needed hold delay at FF, and the setup
paths into them share those nets.

The register tree is 557 to 709 ps deep before balancing (577 to 709 after),
with the tree builder's own delay buffers: a launch path to the column
counters passes eight ``delaybuf`` cells and a clock gate, the capture path
eight other ``delaybuf`` cells ahead of the register subtree.

Three probes on the top's clock tree and hold repair
----------------------------------------------------

Each started from a database of record r13 (r12 slot views, flow of commit
7a22a69 with the common global-route stage of commit 8f04354), 2 threads,
in a scratch folder; figures are the flow's own reports at SS on estimated
parasitics.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - After the tree: WNS / hold
     - Global route, repaired: WNS / TNS / hold
   * - r13 (reference)
     - 
     - -153.6 / -7.0
     - -141.8 / -31,398 / -11.1
   * - x
     - ``clock_tree_synthesis ... -distance_between_buffers 60 -balance_levels``
     - registers 543.1 to 686.1 ps (r13: 557.5 to 708.8); stopped in the tree stage's repair
     - not run
   * - y
     - hold repair at the global route keeps 10 ps of setup slack
     - (r13's tree)
     - -151.6 / -39,175 / -8.2 (8 hold buffers, r13: 3,401)
   * - z
     - hold repair keeps 10 ps of setup slack after the tree and at the global route
     - -153.6 / -7.0 (39 hold buffers, r13: 3,931)
     - -233.2 / -160,656 / -32.4 (2 hold buffers)

None is adopted: x leaves the tree's spread where it was, y moves setup and
hold by about 10 ps, and z is worse on every figure. The probes do not
separate the causes. Taking the hold buffers' delay off the worst paths by
arithmetic would pass 620 of 825 endpoints, but a run that left most hold
buffers out (z) read -335.8 ps at the global route before repair (r13:
-251.2 ps); its worst paths were not read. The tree's
depth and the late leaves on the global route's estimate stay the first
suspects.
