Top static IR drop at the slots: M7 landings placed from each slot's edge
==========================================================================

Record r22's sign-off run failed the top's 2.0% share of the IR budget on both
rails, at the slots' current points::

    OPEN  ir           fail drop/VDD: 2.5531 % (at most 2), 17.9 mV at u_slot7 (89.016, 73.464)
                       fail drop/VSS: 2.4116 % (at most 2), 16.9 mV at u_slot3 (550.368, 263.52)
            note: static, with ideal supplies: VDD over its 108 pin shapes on M9; VSS over its 111 pin shapes on M9

The four west slots are worst on VDD, and the four east slots are worst on
VSS. The grid of ``flow/gce_top/pdn.tcl`` was changed and evaluated without
a new detailed route of the top.

Cause
-----

The configuration gives no ``[power]`` sources, so sign-off feeds each rail
over every M9 strap along its whole length. The entry of current is therefore
the same across the die, and M9's pitch and width take no part. M8 (1.0 um at
8.64 um for each net) and the via stacks down to M7 are also the same over
every slot: 126 cuts from M9 to M8, 91 from M8 to M7 and 6 from M7 to the
slot's M6 pin at each landing (1.37 ohm).

The slot's current (63.8 mA, from its own run's 44.65 mW) is attached by the
analysis at the centre of each shape of its M6 pins, which are the two 32 nm
end stubs and the middle of each strap. These pins are 0.288 um wide, or
1.32 ohm/um. The core grid's M7 straps land on them at a 17.28 um pitch, but
the slot columns repeat every 153.792 um, which is 8.9 pitches, so every
column sees the straps at another phase. On VDD the west columns had one pin
end 14.9 to 16.6 um from the nearest landing, the other 9.3 to 11.0 um and the
centre 5.0 to 6.7 um. In the east columns these were at most 7.6 um at an end
and 3.3 um at the centre. The VSS straps lie 8.64 um from the VDD straps, so
there the east columns had their pin ends 9.7 to 16.2 um from a landing.
A model of the pins alone, with ideal straps above M7, gives 16.6 mV for
``u_slot7`` on VDD and 15.7 mV for ``u_slot3`` on VSS, against sign-off's
17.9 and 16.9 mV, so the drop lies almost entirely in the slots' M6 pins
between the landings and the current points.

The same pattern matters with the current spread along the pins. A pin end
with no landing for 16.6 um drops about 5.6 mV at the slot's average current
density (31 uA/um a pin), against 1.7 mV midway between landings 18.144 um
apart (a hand estimate, not a tool run).

Fix
---

The slot grid now carries M7 straps of its own, placed from each slot's edge
rather than from the die's, so all eight slots get the same landings. A VSS
and a VDD strap (0.544 um, 0.368 um apart) repeat every 18.144 um from
0.108 um inside the slot's west edge, and the ninth pair ends 0.164 um inside
its east edge. Every pin end and centre then has a landing of each rail within
1.3 um. The core's M7 straps no longer cross the slots, as pdngen cuts them
there once the slot grid has M7 straps, and the slot grid joins its straps to
the core's M8. Each slot is crossed by 18 straps, against 17 before, which
takes about ten more of its 2,295 M7 tracks. pdngen's channel straps now
stand as a VSS and VDD pair in the channel between slot columns 0 and 1 too,
as in the middle channel of r22, 0.096 um apart. Global routing of record r22
used 0.52% of M7. The via settings are those that passed the DRC deck in
r22: a cut pitch of 0.34 by 0.08 um from M6 to M7, and pdngen's default from
M7 to M8 (the same 91-cut array as the core's).

Method
------

Both grids were analysed in the same way. The grid stage
(``flow/common/pdn.tcl``, with ``FLOW_BLOCK=gce_top`` and two threads) was run
on a copy of r22's ``2_floorplan.odb`` with the changed script, and r22's own
``3_pdn.odb`` served as the unchanged grid. Every instance of r22's
``final.odb`` was then placed onto the grid database at its routed location
and orientation, and ``analyze_power_grid`` ran on each rail with sign-off's
script of r22: its instance powers, its layer resistances (M7, M8 and M9 at
0.401 ohm a square, V6 and V7 at 8.2 ohm and V8 at 6.3 ohm a cut) and its rule
for sources (every pin shape of the net on its highest layer). On the
unchanged grid the method gives sign-off's figures exactly, 2.55% and 2.41%,
and each slot's drop within 0.01 mV. The new grid's stage ended as r22's did::

    supplies: 0 supply pins on no net
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Results
-------

Static drop by analyze_power_grid, with sign-off's powers and sources, on r22's
routed instances:

===================================  ==================  ==================
Figure                               r22 grid            new grid
===================================  ==================  ==================
VDD worst                            17.87 mV, 2.55%     7.91 mV, 1.13%
VDD worst place                      ``u_slot7``         ``delaybuf_5_core_clk`` (540.0, 146.6)
VDD slots 0, 1, 6, 7                 16.54 to 17.87 mV   4.27 to 4.48 mV
VDD slots 2 to 5                     8.36 to 8.49 mV     4.11 to 4.13 mV
VSS worst                            16.88 mV, 2.41%     6.77 mV, 0.97%
VSS worst place                      ``u_slot3``         ``wire22160`` (538.4, 146.3)
VSS slots 0, 1, 6, 7                 7.42 to 8.12 mV     4.74 to 4.82 mV
VSS slots 2 to 5                     15.80 to 16.88 mV   4.34 to 4.68 mV
===================================  ==================  ==================

Every slot now reads 0.59 to 0.69%. The worst point on each rail is now a
cluster of clock buffers and gather registers in the spine near
(540, 146.5) um, which read 7.86 mV on VDD and 6.81 mV on VSS with the old
grid too. Both rails are under the top's
2.0% with 0.87 and 1.03 points to spare. The power rests on the SRAMs'
typical-only views, so the figures are estimates.

The maps show the worst drop in each 2 um square of the die (each slot filled
with its own figure) on a scale from 0 to 18 mV, the r22 grid above and the
new grid below:

.. image:: pictures/r25_ir_vdd.png

.. image:: pictures/r25_ir_vss.png

Not checked
-----------

The top was not routed on the new grid, so the M7 straps' effect on detailed
routing, on the DRC deck (V6 and V7 spacing next to the new straps) and on
timing is not known, and sign-off's ir check did not run on it. The
evaluation places r22's routed instances on the new grid, so a rebuild that
moves cells can shift the spine's figure a little. The slot's own 0.68% is
not part of these figures, and the sum with the worst slot's top drop is
1.37% on VSS.
