Top: port-register skew, the clock ECO stage, and a rebuild on a new machine
===========================================================================

Run G's sign-off (record r42) reads the top's ``core_clk`` port registers up
to 76.1 ps from the clock's mean arrival at SS (398 of 1,202 over the
specification's 44.4 ps; 65.5 ps at TT, 62.3 ps at FF), against the 62.4 ps
listed on record r22's layout (18 of 1,193 over) and run S's 79.8 ps (record
r39). *Beverley-GCE specification*, section Clock structure, holds each
port register within 5% of the period of the mean arrival at every corner.
This record gives the cause, the flow stage written for it (commits b43679d
and 6c7abcf), the tests of that stage so far, and how far the top was built
again through it. The build folder did not survive a change of machine, so
both levels were built again by make from an empty folder; the top has not
reached the new stage, and run G (record r42) stays the top's layout of
record. RTL of 846536a for both levels, as in records r40 and r42.

The cause
---------

From the arrivals that run G's sign-off gives for each port register at
SS (the clocks check's timing reports; mean 630.4 ps), grouped by the
nearest clock gate above each register:

.. list-table::
   :header-rows: 1

   * - Group
     - Offset from the mean at SS (ps)
     - Where it comes from
   * - decoder 1's west registers (129) behind gate ``_100078_``
     - +67 to +76
     - every one on a single port leaf buffer, ``clkbuf_port_core_clk_0``
       (BUFx16f), fed by a long run of buffers from the gate
   * - decoder 2's west registers behind ``_100074_``
     - -62 to -57
     - the gate's branch early
   * - decoder 3's west registers behind ``_100070_``
     - -48 to -45
     - the gate's branch early
   * - decoder 1's ``first_user`` behind ``_100077_``
     - -44.6
     - the gate's branch early
   * - three single registers: ``u_gather.g_output[0].u_out_slice.in_ready``,
       ``port_block_east``, ``g_decoder[0].first_beat``
     - +61.4, +61.0, +49.5
     - each at the end of a long leaf wire

The tree stage (``flow/gce_top/stage_cts.tcl``) gives port registers that
lie late of the window a leaf buffer of their own, and splits each
interface's late registers into parts by ``split_sinks``. That split stops
once a part lies within a leaf's reach, or within twice that reach where
the part holds more registers than a leaf (24): it has no bound on the
count. Decoder 1's 129 west registers lie close together at the west edge,
so they stayed one part on one buffer. The early gate branches and the
long leaf wires are what the leaf balance leaves on the routed wires; the
flow balances the tree on estimates, which record r24 found up to 43 ps
optimistic on a leaf.

The clock ECO stage
-------------------

``flow/gce_top/eco_clock.tcl`` is the stage 7_clock between the top's
detailed route and its threshold-voltage ECO (8_eco now takes 7_clock; the
slot's chain is unchanged). Make runs it in rounds (two, the script's
``eco_rounds``): each round takes sign-off's own parasitics of the database
before it (its parasitics check, on a copy of the configuration that names
that database), loads SS and FF, and aims every port register at 40 ps of
the mean, inside the specification's 44.4 ps:

1. a leaf that drives more registers than a leaf of the tree spreads them
   over the idle leaf buffers beside it on the same net above, nearest
   first, and an emptied leaf goes;
2. a clock gate whose port registers lie early gets one buffer ahead of
   its clock pin, the smallest of BUFx2 in SLVT, LVT and RVT that brings
   the earliest in; one whose registers lie late gets its own clock cells
   swapped to SLVT one at a time;
3. a single register still outside moves to the nearest leaf, within
   50 um, of the same clock gates whose registers lie within 20 ps of the
   mean; a late register left on its leaf gets that leaf's own buffers
   swapped to SLVT;
4. each hold path at FF that the moves took under 5 ps and below its old
   slack gets a delay cell at its endpoint, unless setup at SS would fall
   under 10 ps or its old slack.

Each group is judged at the corner where it lies furthest out. A moved net
loses its parasitics in the session, so a round's own figures after the
moves count the changed nets without wire; the next round measures them on
their routed wires. Only the new cells are placed, the changed nets are
routed again, and a round that changes no net writes its database without
a detailed route.

Tests so far
~~~~~~~~~~~~

- On run G's routed database (before the change of machine; an earlier
  version of the script that judged SS alone, one round), the plan's
  figures, estimates with the changed nets without wire: every port
  register within 38.8 ps at SS and 37.1 ps at FF, none over 44.4 ps;
  decoder 1's west registers +29 to +32 ps at SS after the spread, decoder
  2's and 3's stepped to -38.8 and -35 ps; two single registers moved 42.8
  and 39.8 um to other leaves; six delay cells for hold; setup WNS unchanged
  (-145.8 ps before the threshold-voltage ECO), TNS -56.1 to -59.4 ns; 37
  nets to route again and nine new cells. That run stopped in the supply
  check after the fillers (the database keeps no global-connect rules; the
  stage now sets the power grid's), and the second attempt had reached the
  detailed route when the machine was replaced.
- On the slot's routed database of this record (a scratch folder, outside
  the build), as a dry run: nothing to move; the slot's 613 port registers
  lie within +36.4 ps at SS and +28.9 ps at FF on sign-off's parasitics
  of its detailed route.
- The same with the window cut to 20 ps in a scratch copy of the script,
  to run every step on a real database: a late gate and the buffer above it
  went to SLVT, three single registers moved 33 to 39 um to a leaf of the
  same gates 9.2 ps from the mean, the late leaves left went to SLVT (worst
  +23.1 ps at SS after), no hold cell was needed, and the placement and
  supply checks passed with three nets to route again. Its detailed route re-ran the first
  pass over the whole slot (30% done after 9 min on 4 threads, 18.5 GB) and
  was stopped there, to leave memory to the slot's own ECO route. A
  round's detailed route on the top is expected to be a pass over the whole top too.

Rebuild on a new machine
------------------------

``make flow-gds-gce_slot flow-abstract-gce_slot FLOW_THREADS=8`` from an
empty build folder, 22:28 to 01:42 (UTC, 3 h 14 min, of which the scratch
test above shared 15 minutes): synthesis 42,017 cells, detailed route
violations 14,544, 1,781, 1,110, 33, 1, 0, the hold ECO on 40 register
inputs (43 delay cells), and its detailed route 14,719, 1,755, 1,090, 34, 1,
1, 0: every figure as in record r40.

``signoff run signoff/gce_slot.toml -j 6 --out build/signoff/gce_slot``, in
the project's checkout, 25 minutes::

    SIGNOFF PASS gce_slot: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Setup +5.2 ps and hold +1.2 ps at SS, power 44.691 mW, 40,982 cells in the
layout: the figures of records r20, r38 and r40.

The top, ``make flow-grt-gce_top FLOW_THREADS=6`` once the slot's views
were written (synthesis earlier, 60,578 cells, 14,735 flops and 131 clock
gates, as in record r40):

.. list-table::
   :header-rows: 1

   * - Stage (flow's own, SS)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Record r40 (run G)
   * - placement
     - -48.9
     - -118
     - +10.6
     - the same
   * - clock tree
     - -70.0
     - -2,778
     - -245.0
     - the same
   * - first global route
     - -290.8
     - -104,442
     - -227.9
     - the same
   * - balanced, steps moved
     - -254.1
     - -87,151
     - -227.9
     - the same
   * - end of the global-route stage
     - -126.9
     - -23,694
     - -20.5
     - the same (83,397 cells, 76.99%)

The global-route stage ended at 03:50, 2 h 8 min after the slot's views.
The top's detailed route (the stage before the clock ECO) was started on
14 threads from it and had not finished when this record was written; no
figure of it is given here.

Not run on this machine: the top's detailed route, the clock ECO stage,
the threshold-voltage ECO, the final stage, GDS, the top's sign-off and
the project's own checks on a new layout. The next step is ``make
flow-gds-gce_top`` from this global route, then sign-off's clocks check and
the whole sign-off on it.
