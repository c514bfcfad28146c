Slot hold ECO routed on its own wires (not adopted)
===================================================

The slot's stage 8_eco (``flow/common/eco_hold.tcl``) of record r20 took out
every signal wire after inserting its delay cells and routed the whole block
again from the global route's guides, in 1 h 23 min on 8 threads. The change
routes only the nets that have no wires, on the routed database. This record
compares the two on the same routed slot (``7_route.odb`` of record r20).

Runs, in a scratch copy of ``flow/``, ``sdc/``, ``designs/``, ``signoff/`` and
``rtl/`` with ``7_route.odb``, ``1_synth.v`` and ``sync_flops.txt`` of record
r20, on 4 threads: the steps select, setup and apply as make runs them
(``FLOW_ECO_STEP``, ``FLOW_THREADS=4``). Sign-off's parasitics of the routed
slot were taken from record r20's stage folder (``eco/signoff/parasitics``)
and not extracted again. The ECO'd database was then read by ``signoff run``
of a copy of ``signoff/gce_slot.toml`` naming it, ``--only
parasitics,timing -j 4``.

Cause
-----

Routing only the cut nets on the routed database stopped in record r20 with
DRT-1231 on scan-enable pins far from any new cell::

    [ERROR DRT-1231] Pin u_pipe.u_upsample.g_tile\[0\].chroma\[131\]$_DFFE_PP_/SE does not have access point

The router's first passes keep the wires of a routed net and route only the
nets without wires. In them, a via of a routed net that lands on one of the
net's own pins is taken for that pin's connection, and the pin's access
points must then lie in the same routing window (7 GCells of 0.57 um). The
SE pin of SDFHx1 has an M2 bar about 1 um long, and the scan-enable nets run
along M2 over the SE bars of their registers, so their vias often land on a
bar 1 um from its access points. Where a window edge falls between the two,
the router stops. It does so at the end of the batch of windows that holds
the pin, 10 to 15 minutes into the pass on 8 threads, and names only the pins
of that batch, so a loop that only takes out the named nets costs a pass for
each batch that holds such a pin (record r20: two attempts, two nets).

Fix
---

Before the route, the stage takes out the wires of every net with a via on an
M2 bar of its own pin more than 0.6 um from each of the pin's access points
that the first route used. This was 172 nets, the scan-enable nets among
them. The route then runs in a session of its own, on the routed wires. If it
still stops with DRT-1231, the nets of the pins that it names lose their
wires too and the route starts again (at most six times).

Result
------

The apply step placed 43 delay cells on 39 pins, as in record r20, whose
database also holds 43 (the record's text says 45). The screen took out the
wires of 172 nets, and both nets that stopped record r20's attempts
(``net4684``, ``net4608``) are among them. The route's first attempt passed
its first pass without DRT-1231::

    [INFO DRT-0199]   Number of violations = 5577.
    [INFO DRT-0267] cpu time = 02:46:36, elapsed time = 00:42:38, memory = 17362.39 (MB), peak = 18379.92 (MB)

The router's incremental first pass still visits every window with the
routed wires loaded, and it took more processor time (2 h 47 min) than the
whole first pass of record r20's full route (2 h 24 min). What the change
saves is in the repair passes, which start from 5,577 violations instead of
14,719. The second pass was at 80% with 2,344 violations 1 h 27 min into the
route, and the route was then stopped unfinished, to give its memory to the
top's runs. The change is not adopted, and ``flow/common/eco_hold.tcl`` is
as it was.

.. list-table::
   :header-rows: 1

   * - Step
     - r20, whole block routed again (8 threads)
     - Own wires kept (4 threads)
   * - Parasitics of the routed slot (sign-off)
     - 198 s
     - not run (r20's reused)
   * - select, setup
     - about 1 min each
     - 40 s, 43 s
   * - apply, up to the route
     - about 1 min
     - 3 min 0 s (screen included)
   * - Pin access
     - 4 min 05 s
     - 9 min 21 s
   * - First pass (processor time)
     - 19 min 39 s (2 h 24 min), 14,719 violations
     - 42 min 38 s (2 h 47 min), 5,577 violations
   * - Whole route (processor time), peak memory
     - 1 h 23 min 31 s (10 h 06 min), 21.0 GB
     - not ended after 1 h 27 min, 18.8 GB so far
   * - Hold SS / TT / FF, setup SS (ps, sign-off)
     - +1.2 / +9.7 / +5.2, +5.2
     - not measured

The route does not take minutes on this slot, and the change saves at most
the difference in the repair passes. A route of the cut nets alone in
minutes needs the other wires out of the router's windows (held as special
wiring in a scratch session, as the closing notes describe for sky130 ECOs),
which this change does not do.

What was not checked
--------------------

The whole stage was not run by make, and the parasitics of the routed slot
were reused, not extracted again (198 s in record r20). The loop's second and
later attempts did not run, since the first attempt had not stopped; its
parsing of DRT-1231 was tried on record r20's first stopped log alone, where it
named ``u_pipe.u_upsample.g_tile[0].chroma[131]`` SE. The
rule that picks the nets was checked against the two pins of record r20 and
not proven complete. The route before the change was not repeated on 4
threads; its figures are record r20's on 8. The route had not ended, so the
ECO'd database, its hold and setup at sign-off, the final stage, the stream
and the views were not measured.
