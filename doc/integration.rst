==============================
Beverley-GCE integration notes
==============================

Beverley-GCE is a hard macro, ``gce_top``, in ASAP7. It holds eight copies of
the partition ``gce_slot`` with six SRAMs each, and the top's own logic: the
decoder inputs, the crossbar, the release scoreboard, the output gather and
the AHB-Lite registers. The streams run on ``core_clk`` at 1.125 GHz and the
registers on ``fabric_clk`` at 400 MHz. The accelerator places the macro
twice, and each copy has its own clocks, resets, register bus and scan ports.

What is seen at the ports and registers is specified in *Beverley-GCE
interface*, and the floorplan, clock structure and budgets are derived in
*Beverley-GCE specification*. The run records named below are in runs/, and
figures that rest on the SRAMs' typical-only views are estimates.

Status
------

The design is not signed off. The slot is signed off on the current RTL. Its
netlist is that of record r20, and its rebuild in record r38 gives SIGNOFF
PASS with 29 checks and record r20's figures, as does record r40. The top's
layout of record is run G (record r42), built on the RTL of commit 846536a
with the flow of commit f4d4f48 and the slot of record r40.
``make flow-gds-gce_top`` at commit 467e76e builds it. The flow at later
commits adds a clock ECO stage (7_clock) between the top's detailed route
and its threshold-voltage ECO, and splits late port registers into leaves
of at most 24 registers in the tree stage (record r46); no top has yet been
built through either change.

The sign-off of run G ends SIGNOFF OPEN. Of its checks 25 pass, among them
lock, DRC, LVS, routing, equivalence, the RTL check, gate-level simulation,
mutants, power and static IR drop. The slack, clocks, electrical and goals
checks are open, and each of their misses stands in signoff/pending with its
figure. The DRC deck ran on 436 of the die's 2,176 windows, LVS was traced
to the cells' pins because the kit has no LVS deck, and 11 of the RTL
check's 47,105 compare points rest on random simulation rather than proof.

.. list-table::
   :header-rows: 1

   * - Check
     - Run G (record r42)
     - Limit
   * - Setup, func, SS
     - -111.9 ps on 90 endpoints, TNS -2.63 ns (+96.0 ps at TT, +185.2 ps
       at FF)
     - 0 ps
   * - Output budget of ``decN_tready``, SS
     - -34.5 ps on the four outputs, TNS -102.3 ps
     - 0 ps
   * - Hold, func and shift, FF
     - -17.9 ps on 22 endpoints, TNS -118.9 ps (-9.8 ps at TT, -4.3 ps at
       SS)
     - 0 ps
   * - Data slew
     - 16 pins over at SS, worst 405 ps (5 at TT and FF)
     - 320 ps
   * - Port-register skew, ``core_clk``
     - 76.1 ps at SS, 398 of 1,202 registers over (65.5 ps at TT, 62.3 ps
       at FF)
     - 44.4 ps
   * - Clock-pin slew, TT
     - 96.16 ps, 29 pins over
     - 60 ps
   * - Static IR drop, top's share (estimate)
     - VDD 1.170% (8.19 mV), VSS 1.051%, passes
     - 2.0%
   * - Die area
     - 215,439 um\ :sup:`2`
     - 209,915 um\ :sup:`2` (goal)
   * - Flat timing across the hierarchy (the project's own check)
     - setup -111.9 ps at SS, hold -17.9 ps at FF, and across the slots'
       boundaries setup -49.8 ps at SS and hold -17.8 ps at FF
     - 0 ps

The hold miss is a scan hop inside the top, which func mode times as well.
Record r42 also ran the scan shift simulation and the SLVT, utilization and
channel checks on run G, and these pass. ``make handoff`` has not been run
on run G, so its abstract and Liberty views have not been built.
No timing or IR analysis of the macro in the accelerator has been run.

Outline and orientation
-----------------------

The outline of run G is 639.36 x 336.96 um (215,439 um\ :sup:`2`), that is
370 x 1.728 um across and 39 x 8.64 um up. These are the steps on which the
specification puts every outline (*Beverley-GCE specification*, section
Floorplan), so an origin placed on multiples of them keeps the macro on the
kit's rows and its M4 and M5 pins on the kit's tracks.

The outline at the RTL freeze (commit 303edc9) was 639.36 x 328.32 um
(209,915 um\ :sup:`2`) with a spine 51.84 um high, and its area is the
specification's goal for the top. Run G misses that goal by
5,524 um\ :sup:`2`, because its spine is 69.12 um high (*Beverley-GCE
specification*, section Die outline).

The macro has been built and run through sign-off in R0 only, which is the
orientation of the pin plan. Its M9 and M8 power straps are symmetric about
both centre lines of the outline, so a mirrored copy presents the same power
pattern. Its signal
pins sit at 0.012 um past a multiple of the 0.048 um M4 and M5 pitch, however,
and a mirror puts them half a pitch (0.024 um) off the kit's tracks unless the
origin is moved by 0.024 um along the mirrored axis. This was read from the
pin positions of record r22 and has not been taken on run G.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Decoder pins
     - Pixel outputs
     - Registers, clocks, reset, test
     - Use
   * - R0
     - west
     - east
     - north
     - built and run through sign-off (record r42)
   * - MX
     - west
     - east
     - south
     - not checked, M4 pins off track unless moved 0.024 um up or down
   * - MY
     - east
     - west
     - north
     - not checked, M5 pins off track unless moved 0.024 um across
   * - R180
     - east
     - west
     - south
     - not checked, M4 and M5 pins off track as for MX and MY
   * - R90, R270 and their mirrors
     -
     -
     -
     - not allowed, because the macro's wires and straps would run across the
       kit's routing directions

Pins
----

Every signal pin is on the outline. The floorplan fixes each interface's
edge, layer and region, and the pin placer chooses the positions inside a
region, so they can move when the top is built again. ``core_clk`` and the
slots' scan pins stand at fixed points. The regions below are those of run
G's floorplan. Run G's pin positions have not been written out as a pin plan.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Region (run G)
     - Pins
   * - Decoder streams
     - ``dec0_`` to ``dec3_``: ``tvalid``, ``tready``, ``tdata[127:0]``,
       ``tuser[20:0]``, ``tlast``
     - west
     - M4
     - y = 119.6 to 208.72 um
     - 608
   * - Pixel outputs
     - ``rgba0_``, ``rgba1_``: ``tvalid``, ``tready``, ``tdata[255:0]``,
       ``tkeep[31:0]``, ``tid[2:0]``, ``tuser[27:0]``, ``tlast``
     - east
     - M4
     - y = 119.6 to 208.72 um
     - 644
   * - Registers and interrupt
     - ``ahb_*``, ``irq``
     - north
     - M5
     - x = 259.68 to 379.68 um
     - 95
   * - Clocks and core reset
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``
     - north
     - M5
     - ``core_clk`` at the centre, the others in x = 259.68 to 379.68 um
     - 3
   * - Test, top
     - ``scan_en``, ``test_mode``, ``scan_in[9:8]``, ``scan_out[9:8]``
     - north
     - M5
     - x = 259.68 to 379.68 um
     - 6
   * - Test, slots
     - ``scan_in[j]``, ``scan_out[j]`` for ``j`` from 0 to 7
     - north
     - M5
     - over the column of slot ``j``
     - 16
   * - Power
     - ``VDD``, ``VSS``
     - whole outline
     - M9
     - section Power
     - 2

The stream regions cover the spine, which runs from y = 129.6 to 198.72 um,
and 10 um beyond either edge. ``core_clk`` is at the centre of the north
edge, above the middle channel where the clock trunk runs down. Pins are at
least 0.096 um apart. ``core_clk`` and the slots' scan pins are 0.024 um wide
and 0.192 um deep. The placer's pins were 0.024 um wide and 0.084 um deep on
record r22's layout and have not been taken on run G.

Power
-----

The power pins are the macro's M9 straps, 1.6 um wide, which run north to
south over the whole height. VDD and VSS alternate every 8.64 um. The M8
straps below them, 1.0 um wide, run east to west to the outline, and their
ends and the ends of the M7 straps are listed in the pin as well. The
grid's M8 and M9 straps have not changed since record r22, whose pin plan
gives the positions below. The sign-off IR analysis fed the macro from the
M9 shapes alone.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps (strap centres)
     - M8 straps (strap centres)
   * - ``VDD``
     - 36, at x = 17.28 x k um for k = 1 to 36
     - 38, at y = 8.64 x k um for k = 1 to 38
   * - ``VSS``
     - 37, at x = 8.64 + 17.28 x k um for k = 0 to 36
     - 39, at y = 4.32 + 8.64 x k um for k = 0 to 38

The limit on static IR drop is 3% per rail from the M9 pins inward, shared
between the levels because their drops add. The chip's grid must bring both rails to
every M9 strap, and the drop in the chip's grid up to those straps is outside
this 3%, so the chip budgets it on its own.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured (estimate, typical-only SRAM views)
     - Record
   * - Slot, from its M6 pins inward
     - 1.0%
     - 0.680% on the worse rail (VDD)
     - r20
   * - Top, from the M9 pins to the slots' pins
     - 2.0%
     - VDD 1.170% (8.19 mV), VSS 1.051%
     - r42 (run G)
   * - Engine
     - 3.0%
     - VDD 1.85%, the sum of the two rows above
     - r20, r42

The analysis is static at 0.7 V with ideal supplies on the M9 straps. The
workload draws 405.2 mW per macro at TT (record r42, an estimate, with each
slot taken at the 44.69 mW of its own sign-off run).

Keep-outs
---------

The top routes signals on M2 to M7 and its grid uses M1, M2 and M5 to M9 over
the whole outline. The chip can therefore neither route over the macro nor
place cells inside it, and the abstract blocks every layer that the macro
uses over its whole outline. The macro's rows stop 0.216 um inside its west
and east edges and 0.54 um inside its north and south edges. No halo outside
the outline has been derived, so the chip sets its own. It must leave room to
fan out 608 decoder wires on the west and 644 pixel wires on the east from
their regions.

Clocks
------

``core_clk`` enters at the centre of the north edge. A trunk of placed
buffers carries it from a BUFx24 inside the north edge down the middle channel
to the centre of the spine and on to each slot's clock pin, and the tree of
the top's own registers hangs from the entry buffer (*Beverley-GCE
specification*, section Clock structure). ``fabric_clk`` clocks only the
register block and its side of the two crossings, in the north margin. The
two clocks are asynchronous to each other. In scan shift both run at 100 MHz.

The port budgets count from the mean arrival of the clock at the macro's port
registers. The chip's tree must therefore bring each clock pin that latency
ahead of the decoders' and the scaler's registers, so that these are clocked
together with the macro's port registers. The macro was timed with every input, the clocks
included, driven by a ``BUFx4_ASAP7_75t_L`` at the pin. On record r22's
layout the ``core_clk`` port drove one BUFx24 on about 2.5 fF and
``fabric_clk`` two buffers on about 20 fF. These loads have not been taken
on run G.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func and shift
     - Mean latency to the port registers
     - Port registers, largest offset from the mean
   * - ``core_clk``
     - 888.9 ps and 10 ns
     - 630.4 ps at SS (run G, record r44)
     - 76.1 / 65.5 / 62.3 ps at SS / TT / FF (run G, record r42), limit
       44.4 ps, fails
   * - ``fabric_clk``
     - 2,500 ps and 10 ns
     - 257.7 / 200.4 / 168.5 ps at SS / TT / FF (record r22)
     - 90.3 ps at SS (record r22), limit 125 ps

The ``core_clk`` latency comes from the arrivals in the clocks check of run
G's sign-off, and its latency at TT and FF has not been recorded. The
``fabric_clk`` figures were taken on record r22's layout and have not been
taken on run G, whose clocks check fails only on ``core_clk``'s port
registers and on clock-pin slew. The macro's Liberty views carry the
insertion delay on their clock pins.

Resets
------

Every flop outside the synchronizers has a synchronous reset, so both clocks
must run while a reset is low, and the minimum lengths count their cycles.
Either reset can be applied alone, both can overlap in any way, and either
can be applied at any cycle of a transfer between the clocks. The testbench
checks each reset at its minimum length, alone and together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - asynchronous, active low, synchronized inside on both edges
     - 4 ``core_clk`` cycles
     - All core logic and the slots. Every image in flight is lost, and
       each ``decN_tready`` and ``rgbaM_tvalid`` is 0 from one cycle before
       the core enters reset until one cycle after it leaves.
   * - ``ahb_hresetn``
     - synchronous to ``fabric_clk``, active low, timed as an AHB-Lite input
     - 2 ``fabric_clk`` cycles
     - The registers, STATUS and ``irq``. The core keeps its configuration
       and its traffic goes on.

An address phase at the first rising edge of ``fabric_clk`` at which
``ahb_hresetn`` is sampled high is taken, for a write and for a read. After
``core_rst_n`` rises, every ``decN_tready`` stays 0 until the core has
fetched the last committed configuration from the registers and sent it to
every slot, and the fetch waits while the fabric side is in reset. A
start-up therefore runs as follows.

#. Both clocks run, and both resets are held low for at least their minimum
   lengths.
#. Both resets are released, in either order.
#. Software writes the configuration registers and then ``COMMIT``, and waits
   until ``STATUS.COMMIT_PENDING`` reads 0.
#. The decoders start with image 0.

A later core reset must be applied to the decoders as well, which restart
with image 0 and a new block, and the scaler sees the output blocks in flight
cut short (*Beverley-GCE interface*, section Resets).

Scan
----

Every flop outside the synchronizers is on one of ten chains. Chain ``j`` for
``j`` from 0 to 7 runs through slot ``j``, whose two chains the top joins in
series. The scan flops are ``SDFHx`` with output ``QN``, so every stage
inverts. In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. In functional mode both are 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Shift clock
   * - 0 to 7
     - ``scan_in[j]``, ``scan_out[j]``
     - 8,373 each, the two chains of slot ``j``
     - ``core_clk``
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - the top's core flops
     - ``core_clk``
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - the top's fabric flops
     - ``fabric_clk``

The scan shift simulation of record r42 passes through all ten chains of run
G, 81,705 flops, with the slot of record r40. The slot's count is that of
the netlist of record r20, which records r38 and r40 rebuilt unchanged, so
chains 8 and 9 hold 14,721 flops together. How these divide between the two
chains has not been recorded for run G.

Interface constraints
---------------------

The constraints are given for each mode in ps and fF. Every input is driven by
``BUFx4_ASAP7_75t_L``, every output drives 5 fF and each ``decN_tready``
10 fF. The derates are 5% early and late on cells and nets. ``core_clk`` has
26.7 ps of setup uncertainty and ``fabric_clk`` 75 ps, and both have 8 ps for
hold. The time outside the macro is counted from the mean clock arrival at the
port registers, and the time inside is the period less the time outside and
the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface (func)
     - Ports
     - Clock
     - Outside, max and min
     - Inside
   * - Decoder streams
     - ``dec*`` inputs, and ``dec*_tready`` out
     - ``core_clk``
     - 400 ps and 0 ps
     - 462 ps
   * - Pixel outputs
     - ``rgba*`` outputs, and ``rgba*_tready`` in
     - ``core_clk``
     - 355 ps and 0 ps
     - 507 ps
   * - Registers and interrupt
     - ``ahb_*`` with ``ahb_hresetn``, and ``irq``
     - ``fabric_clk``
     - 1,000 ps and 0 ps
     - 1,425 ps
   * - Scan chains 0 to 8
     - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``core_clk``
     - 400 ps and 0 ps
     - 462 ps
   * - Scan chain 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``fabric_clk``
     - 400 ps and 0 ps
     - 2,025 ps
   * - Core reset
     - ``core_rst_n``
     - asynchronous
     - at most 888.9 ps from the pin to its synchronizer, no hold check
     -
   * - Every port (shift)
     - stream, AHB-Lite and scan ports
     - both, 10 ns
     - 2,000 ps and 0 ps
     - 7,700 ps

On run G ``decN_tready`` misses its budget by 34.5 ps at SS (record r42).
In shift the bound on ``core_rst_n`` is 2,000 ps. In functional mode, setup
from ``scan_in`` is a shift-mode path and is not timed, while its hold is.
The other exceptions in the constraints bound the two crossings between the
clocks inside the macro.

Known limits
------------

* The decoders must keep the delivery order of *Beverley-GCE interface*,
  section Delivery order. The output canvas is therefore at most four tiles
  wide, because the tiles that lie side by side in one output row must be
  delivered by different decoders, none waiting for another to finish its
  tile.
* The output block grid is at most 64 columns by 128 rows, and the canvas at
  most 4,096 pixels each way (*Beverley-GCE interface*, section Image
  geometry). The macro does not check the geometry or the block format.
* The order fault detects a wait inside one tile. A circular wait between
  tiles of different decoders, which only a decoder that breaks the delivery
  order can cause, is not detected, and only a core reset ends it.
* A commit is applied only when every slot is idle, so images with different
  configurations do not overlap and throughput falls between them.
* The SRAM views are typical only, so every figure of a path through an SRAM
  and the SRAMs' power are estimates.

Views
-----

``make handoff`` collects the views of both levels in build/handoff.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the flat layout of ``gce_top`` with its eight slots and 48 SRAMs
   * - LEF
     - the abstract of ``gce_top``, its pins and power pins, with each layer it
       uses blocked over the whole outline
   * - Liberty
     - timing models of ``gce_top`` at SS, TT and FF, in functional mode,
       written from the routed top with its clock tree
   * - Netlist
     - the routed netlists of ``gce_top`` and ``gce_slot``
   * - SPEF
     - sign-off's extracted parasitics at each corner
   * - SDC
     - the ``func`` and ``shift`` constraints
