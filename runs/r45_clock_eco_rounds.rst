Top flow: the clock ECO's rounds, tested on the slot's routed database
=====================================================================

From a clean checkout of a935728, ``make signoff`` stopped in the top's
clock ECO stage 7_clock (``flow/gce_top/eco_clock.tcl``): the parasitics
check ahead of the second round found no ``build/flow/gce_top/7_clock_1.odb``,
and neither level was signed off. Commit c0aa45d mends the stage and the
``signoff`` target (the cause is in its commit message). This record gives
the tests of that commit on the slot's routed database and the slot's
rebuild they ran on. The top was not built in this record: run G (record
r42) stays the top's layout of record, and no top layout has been built
through 7_clock yet.

What changed
------------

- ``flow/gce_top/eco_clock.tcl``: the ECO round's number is ``eco_round``;
  the hold step's passes count in a variable of their own. The round's
  number names its database (``7_clock_N.odb``), its new cells
  (``clkecostep_N_*``, ``holdeco_N_*``) and its reports.
- ``flow/gce_top/eco_clock.tcl``: a round that moves anything routes in a
  session of its own, as the slot's hold ECO does (``flow/common/eco_hold.tcl``):
  every signal wire goes, the guides stay, and the router routes the whole
  top again from them. The stage's route on the routed wires stopped on the
  slot (below), and its retry loop could not act: the error that the
  detailed route raises carries only its code (``DRT-1231``), not the pin
  that the loop looks for.
- ``mk/flow.mk``: after each round, the 7_clock recipe checks that the
  round's database exists and stops with its name if not. The check's
  shell line, run alone on the top's build folder, which held no
  ``7_clock_1.odb``, printed that name and exited 1.
- ``Makefile``: ``make signoff`` builds the slot and runs sign-off on it,
  then builds the top and runs sign-off on it, then the own checks, each to
  its end; the target fails if any of them fails.

Slot rebuild
------------

``make flow-gds-gce_slot flow-abstract-gce_slot FLOW_THREADS=8`` from an
empty build folder on a new machine, 05:03 to 09:44 UTC (4 h 41 min;
detailed route 2 h 4 min, ECO 2 h 13 min). The slot repeats record r40:
detailed route 14,544 violations to 0, ECO on 40 register inputs with 43
delay cells, ECO route 14,719 to 0. Sign-off of the slot
(``signoff run signoff/gce_slot.toml -j 4``, 40 minutes beside the test
below): SIGNOFF PASS, 29 passed (not applicable: frozen, antenna, rebuilt,
levels, faults); setup +5.2 ps and hold +1.2 ps at SS, 44.691 mW, IR drop
0.680%; its record check passed all 16 items against ``runs/signoff.csv``.

Clock ECO rounds on the slot
----------------------------

The test runs the stage's two rounds on a copy of the slot's
``7_route.odb`` in a scratch folder outside the build, with a scratch
script that does what the 7_clock recipe does (sign-off's parasitics check
on a copy of the slot's configuration that names the round's input, then
the stage's script, then the check that the round's database exists), on 6
threads. To make every step act on a slot whose port registers already lie
within +36.4 ps at SS, the scratch copy of the script has the window cut
from 40 to 20 ps and the hold margin raised from 5 to 30 ps; the rest of the
script is c0aa45d's.

Round 1 on sign-off's parasitics of the routed slot (SS mean 343.5 ps, worst
port register +36.4 ps; FF mean 209.5 ps, worst +28.9 ps; setup WNS +15.7
ps, hold WNS -5.3 ps in func mode on the stage's own timing):

- no leaf over 24 registers; no gate stepped later, two clock cells to SLVT
  (worst +29.6 ps at SS after);
- three single port registers moved to other leaves, the late leaves left
  to SLVT (worst +23.1 ps at SS, +26.8 ps at FF after);
- 181 delay cells for hold, all named ``holdeco_1_*``; hold endpoints under
  0 ps at FF 3 (4 before); setup WNS +3.4 ps, hold WNS -2.9 ps after;
- 376 nets to route again, 181 new cells; placement and supply checks
  passed.

The first try, with the stage's route on the routed wires (c0aa45d), went
into the detailed route on 6 threads, whose first pass stopped 17 minutes
in (50% done, 750 violations) with::

    [ERROR DRT-1231] Pin u_pipe.u_upsample.g_tile\[0\].chroma\[131\]$_DFFE_PP_/SE does not have access point

the scan-enable pin on which the slot's hold ECO stopped in records r20 and
r28, far from any moved cell. The stage raised its own error, the round
wrote no database, and the scratch script stopped with exit 1.

The second try, with the route in a session of its own (the script of the
commit that follows c0aa45d), on 10 threads: the round took the wires of
55,089 nets out and its detailed route started at 10:55; it was in its
first pass when this record was written, so the round's database, round
2 and the stage's result on the slot are not recorded here.

The same round with a935728's script (same window and margin, as a dry run
with one line added after the hold step that prints the round variable)
planned the same moves and the same 181 cells, in three passes (179, 2,
none); after them the round variable read 3, so that round 1 would have
written ``7_clock_3.odb``, and 2 of its cells were named ``holdeco_2_*``.

Not run
-------

- The top's 7_clock stage, its threshold-voltage ECO, final stage and
  sign-off: the top's build folder holds only its synthesis here, and from
  the slot's views the top needs about 2 h to the end of its global route
  and 1 h 36 min for its detailed route on 6 threads (records r44 and r42) before
  7_clock starts.
- ``make signoff`` from a clean checkout to its end, on this commit or any
  since b43679d.
